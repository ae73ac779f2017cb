ECO patches
===========

This folder holds the RTL and test patches of an ECO, each with its reason, for make to apply
to a copy of the frozen sources. The 1.06 GHz bin (flow variant ``fast``) is a timing ECO: it
sizes, swaps thresholds, buffers and moves cells on the base's routed database, and changes
neither the RTL nor the testbench, so it has no patch here. The ECO itself is described in
Bandolier-SCC timing ECO for the 1.06 GHz bin.
