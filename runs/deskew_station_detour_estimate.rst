Repair sessions with a detour on the estimated wires
====================================================

On top-S, top-V and top-W the f32 SS repair session reached about +20 ps of setup on its estimates, and the
kept-wire route after it lost that (-174.1, -118.1 and -221.0 ps). The session times every net that it makes or
touches on its Steiner tree, while the route gives those nets 1.62 to 1.9 times their pin spread when it keeps
every other wire, and 1.31 times when it routes every signal net again (runs/deskew_station_top_s.rst). The session
(``eco.tcl``) now takes a factor, ``TOP_DETOUR``, by which it scales the per-micron resistance and capacitance of
estimated signal wires at SS. The fix stage passes it as ``TOP_FIX_DETOUR``, which is 1.0 by default.

The trial ran the f32 SS session of top-V's first repair round again, on the same input (the f32 TT session's
output on the routed database of ``make top-views`` at commit 517751e, which reproduced top-V's global route and
detailed route) and the same extraction, with the factor at 1.9 and at 1.31. Only the estimates were read. No route
followed.

================================ ================= ================= =================
Session f32 SS                   factor 1.0        factor 1.31       factor 1.9
================================ ================= ================= =================
read on the routed wires         -116.2 ps         -116.2 ps         -116.2 ps
before setup repair              -113.1 ps, 258    -113.1 ps, 335    -113.1 ps, 551
                                 endpoints         endpoints         endpoints
repair_design buffers            594 in 533 nets   794 in 533 nets   1,254 in 540 nets
setup repair buffers             10                29                178
setup after repair (estimate)    +20.3 ps          +20.2 ps          -313.2 ps, 842
                                                                     endpoints
cells added                      646               856               1,465
================================ ================= ================= =================

.. code-block:: text

    factor 1.0:  final | 0 |  44 |  10 |  0 | 14 | +0.0% |   20.296 |     0.0 |      0.0 |   0 | slice\[7\].u_slice.u_ram.u_macro/wdata_in[18]
    factor 1.9:  final | 0 | 931 | 178 | 16 | 56 | +0.1% | -313.200 | -2130.5 | -30430.7 | 842 | slice\[1\].u_slice.frame_error\[0\]$_SDFF_PN0_/D
    factor 1.31: final | 0 | 165 |  29 |  0 | 17 | +0.0% |   20.207 |     0.0 |      0.0 |   0 | scan_out[41]

At 1.9 the repair stalled at -116.6 ps after 1,700 iterations and ended at -313.2 ps, so a uniform factor of that
size is of no use. It likely charges long nets, whose detour is a smaller share of their length, at the rate
measured over top-S's touched nets, many of which were short split nets. At 1.31 the repair met its estimate with a
third more repeaters. Whether that survives the kept-wire route was not tested: no route or sign-off followed this
trial. The next fix round on top-V's spot database is to run with ``TOP_FIX_DETOUR=1.31``.

The fix steps with the factor
-----------------------------

On the spot database of the same rebuild, which read top-V's -118.1 ps in f32 SS, ``make top-fix-steps
TOP_FIX_DETOUR=1.31`` then ran top-W's steps with a second f32 SS session after the split, the clock branch and the
rail tie (``TOP_FIX_SESSIONS="f32_SS f32_FF split clockport railpatch f32_SS holdpatch_f32_FF holdpatch_f16_FF
holdpatch_scan_shift_FF holdpatch_f32_SS holdpatch_scan_shift_SS"``). The estimates below are not a test of the
layout. The route after the steps, the final database and sign-off did not run in this session.

.. code-block:: text

    routed f32 SS: setup -118.1 ps, hold -5.1 ps, 193 slew or capacitance violations
    eco: 98 cells added, 431 pins of unmoved cells on other nets, 384 nets to route
    split: 96 nets split, 184 buffers added, 5 nets left, 280 nets to route
    clock port: f32 -50.2 to 30.8 ps, f16 45.9 to -13.5 ps, ll_phase slew 46.6 to 11.5 ps, 3 to 2 delay stages
    rail patch: 116 shapes added, 174 vias added, 122 nets to route (58 straps taken down)
    routed f32 SS: setup 25.3 ps, hold -25.3 ps, 11 slew or capacitance violations
    hold patch: 11 delay cells, hold 8.8 ps and setup 196.1 ps in f32 FF on estimates, 22 nets to route
    hold patch: 0 delay cells, hold 8.8 ps and setup 360.8 ps in f16 FF on estimates, 0 nets to route

The first f32 SS session ended at +20.3 ps on its estimates with 67 repair_design buffers (top-W's session, at 1.0,
added 42 cells in all). The second one read +25.3 ps on the steps' output before it repaired anything.
