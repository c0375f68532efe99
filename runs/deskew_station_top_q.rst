A second round of repair sessions after the route, with the port balance (top-Q)
================================================================================

top-Q is top-O (runs/deskew_station_top_o.rst) up to and including its route after the repair sessions, followed by
the fix stage of the committed flow (``top-fix`` in ``flow/deskew_station/stages.mk``, commit 6c33827) with three
sessions named: f32 TT, f32 SS and f32 FF, in that order, then the route stage in its default mode. It was run stage
by stage in a scratch folder with the committed stage scripts: the sessions and their extractions at six OpenROAD
threads, the route at ten router threads.

Cause
-----

top-O's sign-off run read -171.9 ps of f32 SS setup, 206 slew misses at SS, hold -21.1 ps at FF and 67.7 ps of
core_pll port skew. Its repair sessions had reached +20.2 ps on their estimates, and the route after them routed
every signal net again, so the repairs met other wires. A route that keeps the untouched wires stopped three times
on DRT-1231 (top-P, runs/deskew_station_top_p.rst). The fix stage's second round, run on top-L as top-M, took f32 SS
setup from -155.0 to -90.2 ps and the slew misses from 211 to 169, but its route routed the clock nets again and
left one leaf net at 139 ps of clock-pin slew (runs/deskew_station_top_m.rst); the route has kept the clock nets
that no session touched since commit b16f2c5. The port balance of commit 9a793a3 had run in sessions only.

The sessions
------------

Each session read an extraction of its input made in a session of its own. The first input is top-O's routed
database, the one that top-O's final stage and sign-off run read.

.. code-block:: text

    routed f32 TT: setup 103.7 ps, hold -8.1 ps, 73 slew or capacitance violations
    clock eco: ll_phase register 72.9 um from its port, on a clock buffer of its own
    clock eco: u_clock_root.ll_phase$_DFF_P_ at 400.1 ps, datapath mean 444.6 ps, root registers' mean 360.9 ps (12): f32 44.5 ps, f16 39.2 ps
    clock eco: clkport_ll_phase17338 now fed from clknet_0_core_pll_clk_regs
    clock eco: 4 delay stages ahead of the root registers' tree: u_clock_root.ll_phase$_DFF_P_ at 421.8 ps, f32 22.8 ps, f16 9.7 ps
    eco: 4 cells added, 5 nets to route
    routed f32 SS: setup -171.9 ps, hold 7.2 ps, 206 slew or capacitance violations
    eco: 193 cells added, 592 nets to route
    routed f32 FF: setup 195.6 ps, hold -59.6 ps, 27 slew or capacitance violations
    eco: 205 cells added, 409 nets to route

The f32 SS session read the same -171.9 ps and 206 misses as sign-off did. Its repair of slew and capacitance found
268 misses and inserted 175 buffers on 258 nets and resized 23 cells; its setup repair then took setup from -137.6 ps
on its estimates to +20.4 ps with 79 resized cells (68 of them to a faster threshold voltage on the same footprint),
15 buffers and 13 pin swaps, and its hold repair added 3 delay cells (+13.9 ps). The f32 FF session, with the late
data derate at 2.0 while hold is repaired, found 220 hold misses (-19.8 ps) and ended at +12.0 ps; it added 205
``HB4xp67`` delay cells (the repair's own message counts 77 hold buffers). Each session took 8 to 10 minutes and
1.8 GB.

The route
---------

The route stage of the committed flow (``eco_route.tcl`` in its default mode, through ``route_retry.sh``) at ten
router threads, on the f32 FF session's output:

.. code-block:: text

    eco route: 996 nets without wires, 1233 nets keep their wires (1233 clock nets), 0 nets named by the router
    eco route: route ended at 0 markers; 73 of the 1233 kept nets changed their wires (73 of the 1233 clock nets)

It ran in one attempt, 128 minutes in all, the detailed route 113 minutes in nine passes (31.1, 38.8, 23.9, 9.3 and
3.3 minutes, then four short ones), peak 33.3 GB; markers 42,266, 6,089, 3,851, 440, 46, 7, 6, 6 and 0; 798,299 um of
wire and 900,273 vias; no antenna violation (top-O's route: 42,598 / 6,333 / 4,136 / 345 / 30 / 3 / 1 / 1 / 0 markers,
806,168 um, 944,384 vias, 117 minutes).

Final stage and stage reports
-----------------------------

The route's output entered the build folder as the fix stage's output; the final stage (19 s), the GDS (30 s) and
the routed picture ran with the committed recipes. The stage report at f32 SS:

.. code-block:: text

    6_final f32 SS: setup wns -100.4 ps, tns -13826.0 ps, hold wns 14.0 ps, tns 0.0 ps, 96 slew and 1 capacitance violations

top-O's read -171.9 ps, -18,022.6 ps, +7.2 ps and 206 slew misses. The worst path now runs inside the engine from
``u_lane_events.pending_valid[19]`` to ``u_engine_pipeline.read_pointer[42]`` through 18 cells; its launch register
(``SDFHx1``) drives 22.1 fF with 290 ps of slew, and its launch clock arrives at 653.9 ps against the capture clock's
559.2 ps, of which 66.4 ps come back as reconvergence pessimism:

.. code-block:: text

                          0.00    0.00   clock core_pll (rise edge)
                        653.92  653.92   clock network delay (propagated)
     3   22.09  290.45  163.04  816.96 ^ u_deskew_engine.u_lane_events.pending_valid[19]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     5   14.35  110.75  144.94  961.90 ^ _057231_/Y (AND4x2_ASAP7_75t_L)
     ...
                 13.15    0.06 1672.63 ^ u_deskew_engine.u_engine_pipeline.read_pointer[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        559.22 1559.22   clock network delay (propagated)
                        -30.00 1529.22   clock uncertainty
                         66.43 1595.65   clock reconvergence pessimism
                        -23.42 1572.23   library setup time
                               -100.40   slack (VIOLATED)

At f32 FF:

.. code-block:: text

    6_final f32 FF: setup wns 179.1 ps, tns 0.0 ps, hold wns -11.0 ps, tns -26.6 ps, 29 slew and 1 capacitance violations

The worst hold misses are partition scan inputs (``u_octet3/scan_in[6]`` -11.0 ps, ``u_octet1/scan_in[5]`` -8.2 ps),
then two paths from ``u_octet1``'s lane outputs into slice 8 (-1.6 and -1.5 ps), the kind that top-O missed by 21.1
ps at sign-off.

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 10 --record --out build/signoff_topq`` (signoff 1.6d, 95 minutes,
started as soon as the GDS existed, beside the two stage reports above):

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 2522 s
            fail drop/VDD: 4.7209 % (at most 2), 33 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.5331 % (at most 2), 24.7 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    OPEN  electrical   1 of 19 items passed, 2663 s
            fail slew/f32/SS: 96 pins over; worst u_clock_root.u_pll_gate.u_icg/SE 0.61 ns (at most 0.32), _059252_/A 0.6086 ns (at most 0.32)
            fail capacitance/f32/SS: 1 pins over; worst hold18198/Y 25.25 fF (at most 23.04)
    OPEN  slack        59 of 63 items passed, 2667 s
            fail setup/f32/SS: -0.1004 ns (at least 0), u_deskew_engine.u_lane_events.pending_valid[19]$_SDFF_PN0_/QN to
                 u_deskew_engine.u_engine_pipeline.read_pointer[42]$_DFF_P_/D; 342 of 23624 endpoints miss, by 13.83 ns in all
            fail hold/f32/FF: -0.01102 ns (at least 0), scan_in[122] to u_octet3/scan_in[6]; 7 of 23584 endpoints miss, by 0.02664 ns in all
            fail hold/f16/FF: -0.01102 ns (at least 0), scan_in[122] to u_octet3/scan_in[6]; 7 of 23583 endpoints miss
            fail hold/scan_shift/FF: -0.001623 ns (at least 0), u_octet1/lane_data[7] to slice[8].u_slice.stage_word[39]$_DFFE_PP_/D; 2 of 22475 endpoints miss
    PASS  routing      6 of 6 items passed, 4921 s
    FAIL  clocks       24 of 25 items passed, 5700 s
            fail pending/*: nothing fails under the pending row deskew_station:clocks:*: remove the row
    SIGNOFF FAIL deskew_station (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

Every item of the clocks check passes, and the check fails only because its pending row no longer names a miss; the
row is removed from signoff/pending, and the clocks check has not been run again since. The core_pll port skew is
27.1 ps at most (f32 SS, at ``u_root_ready_sync``; limit 50), and ``ll_phase``, core_pll's one port register in f16,
reads 20.9 ps in f16 SS; the clock-pin slew is 44.1 ps at TT (limit 60).

================================== ========================= =========================================
sign-off                           top-O                     top-Q
================================== ========================= =========================================
setup, f32 SS                      -171.9 ps (312, 18.03 ns) -100.4 ps (342, 13.83 ns)
setup, f16 SS                      +128.3 ps                 +21.8 ps
hold, FF                           -21.1 ps (every mode)     -11.0 ps (f32, f16), -1.6 ps (scan_shift)
hold, TT                           -8.1 ps                   +1.2 ps
slew misses at SS / TT / FF        206 / 73 / 63             96 / 38 / 29
capacitance misses                 none                      1 (hold18198/Y, 25.3 fF, limit 23.04)
clock-pin slew at TT (limit 60 ps) 48.0 ps                   44.1 ps
core_pll port skew (limit 50 ps)   67.7 ps, a fail           27.1 ps
drop VDD / VSS                     4.72% / 3.53%             4.72% / 3.53%
power at TT                        152.42 mW                 152.58 mW
placed cells / cell area           70,734 / 9,851.7 um2      71,136 / 9,911.2 um2
wire                               805,632 um                798,300 um
================================== ========================= =========================================

The f16 setup slack fell by 106.5 ps on its worst path, from the root register ``pll_select`` into the PLL clock
gate's enable: the port balance delays the root registers' tree by four BUFx2 stages, and this path launches from
that tree. top-P's estimate of the cost, about 60 ps at SS against the path's 128.3 ps on top-O, was short; the path
still passes by 21.8 ps.

The worst slew pin, the PLL clock gate's scan-mode input, is on the net that the sessions' repair of held ports
buffers beside ``scan_mode``; top-N read 0.65 ns at the same pin. The capacitance miss is a delay cell that the f32
FF session added, whose output wire the route made longer than the session's estimate.

Own checks on top-Q (``scripts/checks.mk`` targets, the sign-off folder given as ``TOP_SIGNOFF``, run beside the
kept-wire route below):

.. code-block:: text

    CHECK slvt_share PASS 7.3% 25%
    CHECK utilization FAIL -27.3pt +-5pt
    clock_insertion deskew_station f32: core_pll reaches 21506 sinks (36 macro pins) behind core_clk, insertion 721.0 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/CLK, skew 183.1 ps
    clock_insertion deskew_station f16: core_div2 reaches 21506 sinks (36 macro pins) behind core_clk, insertion 1348.5 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/CLK, skew 188.7 ps
    CHECK clock_insertion FAIL 721/1348/189/212/40ps 600/715/100/350/80ps
    ram_drop VDD: 2.08% with 598399 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 80 feed points
    ram_drop VSS: 2.19% with 598399 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 65 feed points
    CHECK ram_drop FAIL 2.19% 2%
    CHECK scan_shift_sim PASS 0mismatches/164chains/0untraced 0mismatches/0untraced
    CHECK clock_slew PASS n/a none

The flat-timing check (``make flat-timing``) had finished its f32 sessions and was still in f16 when the session's
runs ended, so it has no verdict on top-Q. Its f32 session logs read setup -100.4 ps at SS (TNS -13,849.1 ps) at
``read_pointer[42]``, as sign-off reads it, and hold +8.4 ps at FF at slice 2's RAM write data (sign-off's worst
hold miss, into a partition's scan input, lies on a port-to-partition path).
The top's SLVT share is 3.0% (2,113 of 71,136 cells). The f16 insertion rose by 87 ps against top-O's 1,261.6 ps:
the divider sits on the root registers' tree, which the port balance delays, and the divided clock moves with it.
Idle power was not run on top-Q.

DRT-1231 in the kept-wire route
-------------------------------

In the public OpenROAD source of the detailed router, the message comes from a worker's set-up of a net in its
search-and-repair passes: a pin joins the worker's net when one of the net's existing wires ends on it inside the
worker's box, and the worker then keeps only those of the pin's access points that lie inside its box; with none
left it stops on DRT-1231. A wire that the router itself drew ends on an access point, so the stop needs a kept wire
that ends on the pin away from every access point that the route's own pin access computed, on a pin that crosses
the worker's edge. The installed router's source was not read, and this reading has not been tested on the design.

Two read-only probes on top-P's input did not settle it:

- The pins of the three stops lay 0.65, 1.11 and 1.27 um from the nearest cell that top-O's sessions had added
  (three hold buffers), but 65.4% of all 63,513 untouched core cells lie within 1.3 um of one of the 7,156 added,
  moved or resized cells, so this says little about the cause.
- odb gives each pin's preferred access point but not the others through its Tcl or Python interface (the pin-access
  vectors come back as unwrapped pointers), so the kept wires' pin vias could not be compared with every access
  point. On the partition's own routed database the share of pin vias on the preferred access point depended on how
  the stored point is placed on a flipped cell (4,648 or 2,187 of 11,742 vias on the first 3,000 nets, with the
  cell's lower-left corner or its origin), and the probe was left there.

The kept-wire route on top-Q's sessions
---------------------------------------

After the sign-off run, the route stage in its kept-wire mode (``TOP_ROUTE_KEEP=all``, commit 6c33827) ran on the
same input as top-Q's route, the f32 FF session's output, at ten router threads in scratch:

.. code-block:: text

    eco route: 996 nets without wires, 73102 nets keep their wires (1233 clock nets), 729 nets named by the router or on scan-enable pins

Pin access took 3.4 minutes, and the detailed route's first three passes 18.4, 19.0 and 7.3 minutes, with 15,543,
1,563 and 895 markers (top-Q's full route: 42,266, 6,089 and 3,851). The third pass, where every attempt on top-P
stopped on DRT-1231, ran through. After the fourth pass the router's connectivity check stopped the run, after 57
minutes:

.. code-block:: text

    Error: checkConnectivity break, net _035012_
    Error: checkConnectivity break, net _035037_
    Error: checkConnectivity break, net _035096_
    Error: checkConnectivity break, net _035640_
    Error: checkConnectivity break, net _035657_
    [ERROR DRT-0206] checkConnectivity error.

All five are two-pin nets that kept their wires (read on the input database), between cells ``_075238_`` to
``_075884_``. ``route_retry.sh`` retries only on DRT-1231, so the stage failed. Why those kept wires came out broken
was not traced. The run left no database and no timing figure.
