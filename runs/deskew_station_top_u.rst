top-U: the top on the current RTL, through the repair sessions
==============================================================

top-U is the top laid out by ``make top-views`` from an empty build on the RTL of commit fdffb1d, which holds every
mend of the read schedule, the gearbox and the engine, on the octet-12 partition rebuilt from the same empty build.
Its flow files are those of commit 8a0c405: the top's constraints measure each clock's mean arrival once a reading
(commit ae7b702), which took each timing session on the placed and routed top from minutes to about a minute, and
the stage reports run side by side. The run was stopped by hand in the route that follows the repair sessions, when
the session's time ran out, so the final stage, the hand-off views and the sign-off run were not reached.

The partition, rebuilt by ``make octet-views``, gave the stage figures of octet-12 to the picosecond, and
``signoff run signoff/lane_octet.toml -j 4 --record`` (1,731 s) ends in SIGNOFF PASS with 26 checks passing and
figures equal to the recorded ones (runs/signoff.csv unchanged).

Stages
------

Stage times: floorplan 166 s, grid 72 s, clock tree 83 s, five hold sessions 36 to 66 s each, global route with
repair 479 s, detailed route 4,896 s at ten threads (peak 30.6 GB), each repair session 89 to 151 s after an
extraction of 34 to 51 s.

============================================ ============================ ============================
Point (f32 SS unless named)                  top-U                        top-T
============================================ ============================ ============================
after the hold sessions: setup / hold        +2.6 / +13.0 ps, 149 slew    +2.8 / +11.4 ps, 74 slew
after the hold sessions: f16 setup           +44.9 ps                     not recorded
tree: top registers' mean arrival            538.5 ps                     536.8 ps
tree: partitions against the top's mean      -33.7 to +13.4 ps            -37.3 to +9.2 ps
global route before repair: setup            -230.2 ps (TNS -23.29 ns)    -144.4 ps (TNS -19.15 ns)
global route after repair: setup / hold      +0.9 ps / -32.5 ps           -17.3 ps / -14.9 ps
global route overflow                        none (22.91% of 5.76 M)      none (22.98% of 5.76 M)
detailed route                               0 markers, 769,553 um,       stopped at 341 markers
                                             902,674 vias
routed, first session (f32 TT)               setup +92.8 ps at TT,        not reached
                                             hold -28.0 ps, 1,061 slew
routed, f32 SS session                       setup -73.6 ps, hold -40.5   not reached
                                             ps, 1,658 slew or cap.
============================================ ============================ ============================

.. code-block:: text

    grt: before repair setup -230.2 ps, tns -23290.6 ps, hold -32.4 ps
    [INFO RSZ-0038] Inserted 295 buffers in 158 nets.
    worst slack max 0.89
    worst slack min -32.49
    routed f32 SS: setup -73.6 ps, hold -40.5 ps, 1658 slew or capacitance violations
    eco: 649 cells added, 5921 pins of unmoved cells on other nets, 1405 nets to route
    routed f32 FF: setup 177.8 ps, hold -48.4 ps, 7 slew or capacitance violations
    eco: 741 cells added, 771 pins of unmoved cells on other nets, 1477 nets to route

The seven repair sessions added 1,417 cells and left 2,854 signal nets to the route after them, which keeps every
untouched wire (``TOP_ROUTE_KEEP=all``). That route was started and stopped by hand. Later sessions time the nets
that earlier ones touched on estimates, since those nets have no wires until the route, so their figures (hold
-75.9 ps in f16 SS and scan_shift SS) are not those of a layout.

What was not run
----------------

The route after the repair sessions, the spot and fix stages, the final stage, the GDS, the stage reports of the
final database, the hand-off views (SPEF and Liberty models among them) and the top's sign-off run. The ``ir`` row
of signoff/pending, whose reason starts with 'tool:', was not tried again, since that needs the top's final
database. The larger drop in setup before the global route's repair (-230.2 ps against top-T's -144.4 ps) and the
worse hold after it are not traced to a cause here.
