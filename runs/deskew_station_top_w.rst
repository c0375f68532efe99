top-W: the fix stage's second round on top-V's routed database
==============================================================

top-W starts from top-V's spot database (runs/deskew_station_top_v.rst) and runs the fix steps of commit e367acb,
each on an extraction of its input made in a session of its own:

1. repair sessions f32 SS and f32 FF (``eco.tcl``);
2. the slew split (``split.tcl``), which now groups a net's loads by place (groups of 25 um, the farthest first) and
   gives each far group its own chain of ``BUFx6f`` buffers, one for each 40 um;
3. the rebuild of the ``ll_phase`` register's clock branch from a tap ahead of the root registers' tree
   (``clock_port.tcl``, at f32 TT);
4. the tie of 58 M5 straps down onto the VDD rail at y 100.17 um and the VSS rail at y 100.44 um above the partitions
   (``rail_patch.tcl``);
5. hold patches at FF in f32, f16 and scan_shift and at SS in f32 and scan_shift (``hold_patch.tcl``).

The route stage then ran in its kept-wire mode, followed by the final stage, the hand-off views, ``signoff run
signoff/deskew_station.toml -j 8 --record`` and the own checks. The steps were the fix stage's default list at
commit e367acb, where ``make top-views`` ran them on top-V's build. At the head the same run is ``make top-views
TOP_FIX_SESSIONS="f32_SS f32_FF split clockport railpatch holdpatch_f32_FF holdpatch_f16_FF holdpatch_scan_shift_FF
holdpatch_f32_SS holdpatch_scan_shift_SS" TOP_FIX_KEEP=all``. The partition is octet-12, and its ``signoff run
--record`` on the same build ended in SIGNOFF PASS with every figure equal to the recorded ones (setup +127.6 ps,
hold +10.0 ps, 13.52 mW at TT).

The logs of the run are not kept, since the build folder was lost before this record was written. The figures below
were read from the stage logs and the sign-off report while the run was live. The checks clocks, ir, drc, routing
and mutants were still running at the last reading, and their results were never read.

The steps
---------

=============================== ======== ==================================================================
Step                            Time     Result (estimates on the step's own extraction)
=============================== ======== ==================================================================
f32 SS session                  119 s    setup -118.1 ps read, +20.3 ps after repair; 42 cells added,
                                         among them the repeater ``wire18366``
f32 FF session                  101 s    hold -68.7 ps read; 75 cells added
slew split                      43 s     143 nets with a pin over 256 ps, 138 split with 282 buffers, 5
                                         left whose driver lies within 7.5 um of its loads; the scan_mode
                                         net in three groups with seven buffers
ll_phase clock branch (f32 TT)  216 s    port offset -50.0 to +30.4 ps in f32 and 45.9 to -13.0 ps in f16;
                                         clock-pin slew 46.6 to 11.5 ps; 12 cells added, 4 removed
rail tie                        17 s     58 straps, 116 shapes and 174 vias, 123 nets to route again
hold patches                             f32 FF 11 cells, scan_shift FF 4, f16 FF, f32 SS and scan_shift SS
                                         none
route after the steps           3,857 s  0 markers after eight passes (15,290 / 1,478 / 801 / 66 / 11 / 9
                                         / 9 / 0); 943 nets routed, 322 kept nets changed (42 clock);
                                         781,719 um and 921,810 vias; peak 32.6 GB
=============================== ======== ==================================================================

Sign-off
--------

================================ ============================== ============================== =====================
Item (f32 SS unless named)       top-W                          top-V                          top-S
================================ ============================== ============================== =====================
setup                            -221.0 ps, 357 endpoints,      -118.1 ps, 586 endpoints,      -174.1 ps
                                 29.35 ns                       32.88 ns
output setup                     -77.3 ps at ``scan_out[42]``,  -111.5 ps at ``scan_out[41]``  met
                                 6 endpoints
hold, every mode and corner      met (+8.5 ps at FF)            -17.0 ps on two scan inputs    met
slew misses at SS / TT / FF      58 / 39 / 34, worst 0.69 ns    179 / 131 / 113, worst 1.06 ns 33 / 20 / 33
capacitance misses               1 (``hold17382/Y`` 33.1 fF)    14                             none
power at TT                      152.66 mW                      152.62 mW                      152.69 mW
clocks, ir, drc, routing,        not read                       clocks fail, ir open (tool),   clocks pass
mutants                                                         the rest pass
================================ ============================== ============================== =====================

The checks lock, size, placement, structure, design, crossings, equivalence, grid, bench (21 of 21), coverage, LVS,
macros, parasitics, corners, gate simulation and power passed. The final stage's own report read -221.0 ps of setup
(TNS -29.60 ns), hold +28.0 ps, 58 slew and 1 capacitance misses in f32 SS, and setup +82.1 ps, hold +8.5 ps in f32
FF.

Cause of the setup loss
-----------------------

The worst path runs from ``u_engine_pipeline.write_stage_port[3]`` to ``u_lane_events.reported[2]``, with its launch
clock 75 ps later than its capture clock (87 ps on top-V's worst path, so the clock branch rebuild did not add to
it). Most of the loss is on ``net18366``. Its driver ``wire18366``, a ``BUFx24`` at (214.0, 139.6) um that the f32 SS
session's ``repair_design`` inserted, drives nine loads spread from x 114 to 252 um. The routed wire gives one of
them, the ``BUFx2`` ``place8206``, 269 ps of wire delay, where the session's Steiner estimate had given the path
positive slack. The split passes over the net, since its worst pin slew is 105 ps, under the split's 256 ps.
The other steps mended what they aimed at: hold passes in every mode and corner, the slew misses fell from 179 to
58 and the capacitance misses from 14 to 1.

Own checks
----------

=================== ======== ==========================================================================
Check               Result   Figure
=================== ======== ==========================================================================
slvt-share          pass     top 3.2%
utilization         fail     top 24.3% at the floorplan against 52%
ram-drop            fail     2.05% on VDD, 1.86% on VSS, the RAMs at 3 and 1.5 mW, with 70 feed points a
                             rail on the die of 384.5 x 178.2 um (limit 2.0%)
clock-insertion     fail     core_clk 704.6 ps in f32 and 1,343.4 ps in f16, skew 178.1 and 183.8 ps;
                             pclk 209.7 ps, skew 39.3 ps
flat-timing         fail     setup -221.0 ps in f32 SS; hold -5.4 ps at SS and -70.8 ps at FF in scan_shift,
                             at ``u_octet2``'s ``u_reset.u_core_reset_to_pclk.stage1`` SI from ``scan_in[97]``
=================== ======== ==========================================================================

Flat timing reads a hold miss in scan_shift that sign-off does not, on a scan input into a partition, where the
input's reference arrives at 416.5 ps against a capture clock at 676.2 ps. It was not traced.

What was not run
----------------

The results of clocks, ir, drc, routing and mutants, and of the own checks scan-shift-sim and idle-power, were not
read. top-W is not the handed-over layout, since it loses top-V's setup and its sign-off was not read in full.

.. image:: ../doc/figures/deskew_station_top_w_routed.png
   :alt: top-W's routed layout
