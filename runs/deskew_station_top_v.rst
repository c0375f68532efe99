top-V: the top on the RTL with the settings-change mend, to sign-off
=====================================================================

top-V is the top laid out by ``env TOP_ROUTE_KEEP=all make top-views TOP_FIX_SESSIONS=`` on the RTL of commit
0227dce, in which a settings change drops a pass of the port that is at S1 (besides one at S2), and on the octet-12
partition. Synthesis, floorplan and every later stage ran again, since the engine changed. The flow files are those
of top-U (commit 8a0c405). The run reached the final database and the hand-off views, and ``signoff run
signoff/deskew_station.toml -j 8 --record`` ran on it.

The partition's layout is unchanged. ``signoff run signoff/lane_octet.toml -j 4 --record`` at commit b9b41f4 ends in
SIGNOFF PASS with 26 checks passing and every figure equal to the recorded ones (setup +127.6 ps, hold +10.0 ps).

Stages
------

Stage times: synthesis 110 s, floorplan 182 s, grid 77 s, placement 568 s, clock tree 93 s, five hold sessions 42 to
74 s, global route with repair 495 s, detailed route 4,254 s at ten threads (peak 30.1 GB), seven repair sessions 89
to 165 s each, the route after them 4,083 s, the nine hand-off views 5 to 102 s side by side.

============================================ ============================ ============================
Point (f32 SS unless named)                  top-V                        top-U
============================================ ============================ ============================
after the hold sessions: setup / hold        -11.5 / +10.3 ps, 164 slew   +2.6 / +13.0 ps, 149 slew
global route before repair: setup            -217.9 ps (TNS -35.97 ns)    -230.2 ps (TNS -23.29 ns)
global route after repair: setup / hold      -39.4 ps / -49.4 ps          +0.9 ps / -32.5 ps
global route overflow                        none (22.76% of 5.76 M)      none (22.91% of 5.76 M)
detailed route                               0 markers, 764,304 um,       0 markers, 769,553 um,
                                             898,159 vias                 902,674 vias
routed, f32 SS session before repair         -116.2 ps, hold -43.4 ps,    -73.6 ps, hold -40.5 ps,
                                             1,038 slew or cap.           1,658 slew or cap.
cells added by the seven sessions            1,620                        1,417
route after the sessions                     0 markers, 798,035 um,       stopped by hand
                                             915,892 vias
final database: setup / hold                 -118.1 ps (TNS -33.08 ns) /  not reached
                                             -11.0 ps at FF
============================================ ============================ ============================

.. code-block:: text

    grt: before repair setup -217.9 ps, tns -35968.9 ps, hold -49.4 ps
        final |  0 | 56 | 13 | 1 | 7 | +0.0% |    5.336 |  0.0 |  0.0 |  0 | u_read_schedule.ram_read_address\[15\]$_DFFE_PP_/D
    worst slack max -39.36
    routed f32 SS: setup -116.2 ps, hold -43.4 ps, 1038 slew or capacitance violations
        final |  0 | 44 | 10 | 0 | 14 | +0.0% |   20.296 |  0.0 |  0.0 |  0 | slice\[7\].u_slice.u_ram.u_macro/wdata_in[18]
    eco: 646 cells added, 5309 pins of unmoved cells on other nets, 1414 nets to route
    eco route: 3337 nets without wires, 69872 nets keep their wires (1207 clock nets), 718 nets named by the router or on scan-enable pins
    eco route: route ended at 0 markers; 743 of the 69872 kept nets changed their wires (65 of the 1207 clock nets)
    6_final f32 SS: setup wns -118.1 ps, tns -33082.3 ps, hold wns -5.1 ps, tns -5.1 ps, 179 slew and 14 capacitance violations

The repair at global route reached +5.3 ps on its estimates and read -39.4 ps after legalization, and the f32 SS
session on the routed wires reached +20.3 ps on its estimates. As on top-S, the route after the sessions lost that
gain: the worst path runs from ``u_engine_pipeline.write_stage_port[3]`` to ``u_engine_pipeline.load_valid[21]``,
through a buffer of 12 loads at 189 ps and an OR5 at 162 ps, with its launch clock 87 ps later than its capture
clock. The next state of ``load_valid`` includes the write stage's live signal, to which the mend adds one register and
one gate term, so part of the loss against top-U may be the RTL's. The run does not separate that from the route.

Sign-off
--------

======================= ================================================================================
Check                   top-V
======================= ================================================================================
lock, size, placement,  pass
structure, design,
equiv, crossings
bench, coverage         pass (21 of 21 items)
parasitics, corners,    pass
grid, lvs, power,
macros, gatesim, rtl,
routing, drc
slack                   55 of 63 items: setup -118.1 ps in f32 SS on 586 endpoints (32.88 ns in all);
                        output setup -111.5 ps at ``scan_out[41]`` in f32 SS; hold -11.0 ps at FF in f32
                        and f16 (``scan_in[126]`` into ``u_octet3``), -17.0 ps in scan_shift SS, -1.9 ps
                        in f32 SS (``scan_in[5]`` into ``u_unstripe.segment[1]``)
electrical              1 of 19 items: slew misses in every mode and corner, 179 at SS, the worst 1.06 ns
                        at the SE pins of the clock root's gates; 14 capacitance misses on hold buffers,
                        the worst 49.4 fF (limit 23.0 fF)
ir                      3.83% on VDD and 3.45% on VSS at the context RAMs, with the RAMs at their Liberty
                        power (limit 2.0%), on the 'tool:' rows
======================= ================================================================================

The ``ir`` rows were tried again on top-V: a copy of the configuration with adders of -0.40 mW for each 64x64 RAM
and -4.01 mW for each 32x46 RAM, which take the RAMs to the requirements' 3 and 1.5 mW, stopped after 332 s with
"power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero", as before.

Own checks
----------

The project's own checks ran on top-V's final database and sign-off run (``make`` with
``TOP_SIGNOFF=build/signoff_topv OCTET_SIGNOFF=build/signoff_octet``):

=================== ======== ==========================================================================
Check               Result   Figure
=================== ======== ==========================================================================
slvt-share          pass     top 3.2% (2,252 of 70,236 cells), partition 7.5%
scan-shift-sim      pass     164 chains, 0 mismatched bits
clock-slew          n/a      no SDC sets a clock-path slew limit
utilization         fail     top 24.3% at the floorplan against 52%, partition 57.9%
ram-drop            fail     2.56% on VDD, 2.08% on VSS, the RAMs at 3 and 1.5 mW (limit 2.0%)
clock-insertion     fail     core_clk 698.6 ps in f32 and 1,370.4 ps in f16, skew 172.4 and 178.1 ps;
                             pclk 209.7 ps, skew 39.3 ps
flat-timing         fail     setup -118.1 ps in f32 SS (TNS -33.07 ns); hold met in every mode at SS and
                             FF, the least +0.5 ps in f32 SS
=================== ======== ==========================================================================

Flat timing meets hold where sign-off reads misses of up to 17.0 ps from ``scan_in[5]`` and ``scan_in[126]``. The
two differ only on paths from scan input ports, and the cause of the difference was not traced.

What was not run
----------------

The fix stage's second round of repair on the routed top, and the own check of idle power on top-V. The slew misses
at the clock root's gates were not traced to their driver.
