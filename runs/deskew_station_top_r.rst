The route that keeps untouched wires, on top-Q's repair sessions (top-R)
========================================================================

top-R is top-Q's three repair sessions (f32 TT, f32 SS, f32 FF on top-O's routed database,
runs/deskew_station_top_q.rst) followed by the route stage in its kept-wire mode (``TOP_ROUTE_KEEP=all`` in
``flow/deskew_station/eco_route.tcl``), then the final stage, the GDS and a complete sign-off run. It was run stage
by stage in a scratch folder with the committed stage scripts of commit 8bcde6d, the route at ten router threads.

Cause
-----

top-Q's route, which routes every signal net again, took f32 SS setup from the sessions' +20.4 ps (on their
estimates) to -100.4 ps at sign-off, with 96 slew misses. The kept-wire route on the same input had stopped after
its fourth pass on DRT-0206 (a connectivity break) at five two-pin nets, ``_035012_``, ``_035037_``, ``_035096_``,
``_035640_`` and ``_035657_``.

A probe of the sessions' output (odb through ``openroad -python``) found no cell of those nets moved or resized, and
each net still had its wire. Commit 8bcde6d made ``route_retry.sh`` route afresh the nets that DRT-0206 names, as it
does for the pins that DRT-1231 names. To save the first attempt's 57 minutes, this run started with the five nets
already listed in the retry file.

The route
---------

.. code-block:: text

    eco route: 996 nets without wires, 73097 nets keep their wires (1233 clock nets), 734 nets named by the router or on scan-enable pins
    eco route: route ended at 0 markers; 391 of the 73097 kept nets changed their wires (40 of the 1233 clock nets)

One attempt, 54 minutes, peak 32.9 GB; markers 16,827, 1,577, 877, 55, 2, 2 and 0 in seven passes; 806,932 um of
wire and 911,625 vias; no antenna violation. top-Q's route of every signal net took 128 minutes and nine passes.

Stage reports
-------------

.. code-block:: text

    6_final f32 SS: setup wns -81.3 ps, tns -5455.3 ps, hold wns 14.1 ps, tns 0.0 ps, 67 slew and 0 capacitance violations
    6_final f32 FF: setup wns 179.1 ps, tns 0.0 ps, hold wns -11.0 ps, tns -26.6 ps, 29 slew and 1 capacitance violations

The worst setup path runs from ``slice[1].u_slice.write_pending[0]`` to ``u_read_schedule.record_reversed[2]``
through an ``HB4xp67`` delay cell of an earlier hold repair (84 ps), with the launch clock 88.5 ps later than the
capture clock (69.2 ps of that back as reconvergence pessimism).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 10 --record --out build/signoff_topr`` (signoff 1.6d, 88 minutes,
started as soon as the GDS existed):

.. code-block:: text

    FAIL  lvs          6 of 7 items passed, 905 s
            fail opens: 20 of 74829 nets open: _020628_ (_057002_/B on M1 at 188.379 138.934 um does not reach _056999_/Y), _035002_ (_075229_/B on M1 at 95.715 136.773 um does not reach place7465/A), net6927 (_075573_/D on M1 at 211.761 134.307 um does not reach place6926/A), ...
    OPEN  ir           0 of 2 items passed, 2304 s
            fail drop/VDD: 4.7227 % (at most 2), 33.1 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.5343 % (at most 2), 24.7 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    FAIL  parasitics   0 of 3 items passed, 2491 s
            fail SS: 20 of 74827 loaded nets have no or partial parasitics (unrouted or open?): _007447_, _020628_, net6830, net6927, _035002_ and 15 more
    OPEN  electrical   10 of 19 items passed, 2491 s
            fail slew/f32/SS: 67 pins over; worst u_clock_root.u_root_ready_sync.data_out$_DFF_P_/SE 0.7622 ns (at most 0.32), u_clock_root.u_rate_sync.stage1$_DFF_P_/SE 0.7618 ns (at most 0.32)
            fail slew/f32/TT: 39 pins over ...
            fail slew/f32/FF: 45 pins over ...
    OPEN  slack        60 of 63 items passed, 2495 s
            fail setup/f32/SS: -0.081274 ns (at least 0), slice[1].u_slice.write_pending[0]$_SDFFE_PN0P_/QN to u_read_schedule.record_reversed[2]$_DFFE_PP_/D; 139 of 23624 endpoints miss, by 5.455 ns in all
            fail hold/f32/FF: -0.010362 ns (at least 0), scan_in[122] to u_octet3/scan_in[6]; 5 of 23584 endpoints miss, by 0.02404 ns in all
            fail hold/f16/FF: -0.010362 ns (at least 0), scan_in[122] to u_octet3/scan_in[6]; 5 of 23583 endpoints miss, by 0.02404 ns in all
    FAIL  routing      5 of 6 items passed, 4410 s
            fail opens: 20 of 74827 signal nets open (the same nets)
    PASS  clocks       24 of 24 items passed, 5279 s
    SIGNOFF FAIL deskew_station (not signed off): 23 passed; failed: routing, lvs, parasitics; open: ir, slack, electrical

================================== ========================================= ==========================================
sign-off                           top-Q (route of every net)                top-R (kept-wire route)
================================== ========================================= ==========================================
setup, f32 SS                      -100.4 ps (342, 13.83 ns)                 -81.3 ps (139, 5.46 ns)
setup, f16 SS                      +21.8 ps                                  +21.0 ps
hold, FF                           -11.0 ps (f32, f16), -1.6 ps (scan_shift) -10.4 ps (f32, f16), +10.5 ps (scan_shift)
hold, TT                           +1.2 ps                                   +1.4 ps
slew misses at SS / TT / FF        96 / 38 / 29                              67 / 39 / 45
capacitance misses                 1                                         none
clock-pin slew at TT (limit 60 ps) 44.1 ps                                   47.9 ps
core_pll port skew (limit 50 ps)   27.1 ps                                   26.1 ps
open nets                          none                                      20
power at TT                        152.58 mW                                 152.61 mW
wire                               798,300 um                                806,932 um
================================== ========================================= ==========================================

The 20 opens
------------

Each open net lies on a cell whose pins the f32 SS session's setup repair swapped (``SwapPinsMove``; the session
reports 13 instances with swapped pins). Its probe compared every cell's pin-to-net map in top-O's routed database
with the sessions' output. 959 cells keep their master and place but have another net on a pin, most of them loads
moved onto a new buffer's net. On 25 of them a net that still had its wire changed pins: the 20 opens and the five
DRT-0206 nets. The repair sessions (``eco.tcl``) counted a net as touched only when a cell on it was new, moved or
resized. A swapped net therefore kept a wire that ended on its old pin, now another net's: ``_035002_`` moved from
``_075229_/C`` to ``_075229_/B``, and ``net6927`` and ``_035247_`` traded pins A and D of ``_075573_``. A route of
every signal net hides this, which is why no earlier run showed it; the five DRT-0206 nets were the router's own
sighting of it. Commit 96472b2 makes a session count the nets on every pin whose net changed, old and new.

Slew and setup after the kept-wire route
----------------------------------------

top-R's 67 slew misses at SS, against top-Q's 96, lie on nets routed afresh and on kept nets whose routed wire is
much more resistive than its Steiner estimate. The worst is the scan-enable net ``net17983``: a ``BUFx16f`` drives
three synchronizer flops 140 um away through 51 fF of wire, at 0.76 ns of slew. The sessions' ``repair_design`` did
not repair it in three sessions in a row on top-S (runs/deskew_station_top_s.rst), because it times the nets that
it visits on their placement estimate. This led to the slew split in ``flow/deskew_station/split.tcl``.

Setup lost 101.7 ps against the f32 SS session's estimate (+20.4 ps). In that loss are the 996 nets routed afresh,
the 391 kept nets that the router changed, and the f32 FF session's 205 delay cells, which came after the f32 SS
session. The first f32 SS session on top-R read -81.2 ps on its extraction, as sign-off does.

The routed picture in ``doc/figures/deskew_station_routed.png`` is not top-R's; see top-S.
