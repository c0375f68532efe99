A new top layout on the mended RTL, through global route (top-T)
================================================================

top-T is the first layout of the top with the mends of commits 7cced45 and 6cbadff (an overrun and a settings
change stop a port's reads in their own cycle; a framing error ends a lane's lock; a search keeps room in its FIFO).
It was built by ``make top-route`` from an empty build on the octet-12 partition (runs/octet-12-framing-and-search.rst),
with the flow files of commit 6cbadff, which are those of top-S's flow for every stage up to the detailed route. The
last RTL change, d28b074 (a settings change raises no overrun), came after its synthesis and is not in it.

Stages
------

Synthesis gave 59,699 cells (top-N 59,537). Stage times: floorplan 173 s, grid 70 s, placement 518 s, clock tree
399 s, five hold sessions 380 to 487 s each, global route with repair 962 s; each stage report took 12 to 14 s at
placement and 327 to 440 s after the hold sessions.

============================================ ============================ ============================
Point (f32 SS unless named)                  top-T                        top-N
============================================ ============================ ============================
placement, ideal clocks: setup / hold        +21.4 / +21.4 ps, 7 slew     +20.3 / +21.6 ps, 5 slew
placement, f16 setup                         +144.9 ps                    +72.7 ps
centre cut                                   2,008 nets on 11,116 tracks  1,907 nets on 10,982 tracks
tree: top registers' mean arrival            536.8 ps                     537.9 ps
tree: partition insertion                    167.6 ps                     159.3 ps
tree: partitions against the top's mean      -37.3 to +9.2 ps             -49.4 to -3.3 ps
after the hold sessions: setup / hold        +2.8 / +11.4 ps, 74 slew     -178.9 / +13.9 ps, 163 slew
global route before repair: setup            -144.4 ps (TNS -19.15 ns)    -354.9 ps
global route after the repaired nets' route  -17.3 ps (TNS -0.13 ns),     -85.2 ps (TNS -7.50 ns),
                                             hold -14.9 ps                hold -54.2 ps
global route overflow                        none (22.98% of 5.76 M)      none (24.04% of 5.65 M)
============================================ ============================ ============================

.. code-block:: text

    hold f32 before: -62.1 ps at FF
    hold f32 after: 7.0 ps at FF
    hold scan_shift before: -40.3 ps at FF
    hold scan_shift after: 10.0 ps at FF
    5_hold f32 SS: setup wns 2.8 ps, tns 0.0 ps, hold wns 11.4 ps, tns 0.0 ps, 74 slew and 0 capacitance violations
    5_hold scan_shift SS: setup wns 4236.0 ps, tns 0.0 ps, hold wns -5.1 ps, tns -6.5 ps, 74 slew and 0 capacitance violations
    grt: before repair setup -144.4 ps, tns -19149.6 ps, hold -11.8 ps
    [INFO RSZ-0038] Inserted 334 buffers in 189 nets.
        final |       0 |      61 |       22 |      2 |     6 |    +0.0% |    5.054 |        0.0 |        0.0 |      0 | u_read_schedule.read_pointer\[184\]$_SDFFE_
    worst slack max -17.34
    worst slack min -14.87
    tns max -127.84

After the hold sessions the worst f32 SS endpoints are the core side of the APB crossing
(``u_core_request.access_wdata``) and partition scan outputs, not the read pointers. The read decision now also
tests the lane limit and the settings change, on the same comparators as the availability test, and no read-pointer
endpoint was among the worst five there. At global route the repair's last worst endpoint was a read pointer
(``u_read_schedule.read_pointer[184]``), at +5.1 ps on its estimate.

Detailed route and what was not run
-----------------------------------

The detailed route at ten threads (peak 30.3 GB) fell from 39,024 markers after its first pass to 9,235, 7,496
and 341 after the next three, a course like top-N's (43,457, 10,836, 8,837, 465). It was stopped by hand during
its fifth pass, after about 56 minutes, to leave the machine to the continuous-integration run before the session
ended. The repair sessions, the fix stage, the final stage, the hand-off views' SPEF and Liberty steps and the
sign-off run of top-T were not reached. The comparison with top-N is of one
flow on two RTL versions and two partitions, and top-T's better figures after the hold sessions and at global route
are not traced to a cause here.
