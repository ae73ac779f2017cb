ECO patches
===========

This folder holds the RTL patches of the base's RTL ECO, each with its reason. The RTL in
``rtl/`` holds every patch. The base is laid out from the RTL without them: for its synthesis
the flow copies the sources to ``build/flow/layout_rtl`` and takes each patch named in
``FLOW_RTL_ECO`` (``flow/flow.mk``) back out of the copies, and its last stage adds the patches'
logic to the routed database by hand (``flow/rtl_eco.tcl``). Sign-off proves the final netlist
against the netlist that the flow synthesizes from ``rtl/`` itself (the variant ``rtl``), and
against the RTL. With ``FLOW_RTL_ECO`` empty, the base is laid out from ``rtl/`` and the stage
is left out, and the patch and script stay here unused.

``write_back_release.patch``
  A write-back beat in the cycle of a release, or in the cycle in which its toggle first shows,
  was checked against the slot's new owner. At the new CTU's position it was written into the
  new CTU's slot with no error, where it belongs to the CTU before at that position (written
  into that CTU's slot) or to the CTU two before (dropped and flagged). The new CTU's IBC reads
  of that group could then return the old CTU's pixels. The patch gives the write-back unit two
  flops a slot that hold the slot's release for those two cycles, and a slot matches no beat
  while either is set. The test is ``test_write_back_at_position_release`` (``+test=writeback``).

The 1.06 GHz bin (flow variant ``fast``) is a timing ECO: it sizes, swaps thresholds, buffers
and moves cells on the base's routed database, and changes neither the RTL nor the testbench, so
it has no patch here. It is described in Bandolier-SCC timing ECO for the 1.06 GHz bin.
