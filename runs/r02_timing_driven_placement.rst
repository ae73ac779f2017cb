r02: timing-driven global placement stopped
===========================================

Timing-driven global placement (``GPL_TIMING_DRIVEN`` = 1) on the full block stopped making
progress in its first timing-driven iteration, which runs the resizer over every net. After 26
minutes the log still showed the first line of the repair table::

    [INFO GPL-0101]    Iter: 332, overflow: 0.291, keep resizer changes at: 1, HPWL: 650769276
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     87705

The run was stopped. The nets with the most loads are the scan enable (20,906 pins), the core
reset (2,203 pins) and the scoreboard's lookup row (1,727 pins). The resizer rebuilds their buffer
trees in quadratic time. The placement hook now builds trees by location for nets of more than
256 loads once their loads are placed (``flow/fanout.tcl``), and the trial placement (r03) and CI
run global placement without the timing-driven mode, so that CI finishes well inside its time.
Timing-driven placement is still open.
