Hold repair that keeps off the slow corner's critical paths (top-O)
====================================================================

top-O is top-N (runs/make-signoff-clean.rst: the committed grid, placement and tree of ``make signoff`` at commit
42427ad) from its tree onwards, with one change to the hold sessions and one to the global-route stage. It was run
stage by stage in a scratch folder, at five OpenROAD threads and eight router threads, beside top-N's sign-off run.

Cause
-----

top-N's tree stage ends at f32 SS setup -4.8 ps (``5_cts`` log, after its setup repair), and after the five hold
sessions the stage report reads -178.9 ps (TNS -578.7 ps). The worst path, into a context RAM's write data, carries
three delay cells that add 288 ps at SS:

.. code-block:: text

    Startpoint: u_deskew_engine.u_engine_pipeline.write_stage_port[3]$_DFF_P_
    Endpoint: u_deskew_engine.u_context_ram1.u_macro
     ...
      1    0.81   26.92   13.65 1414.43 v _076487_/Y (OAI21x1_ASAP7_75t_L)
      1    0.50   24.98   78.25 1492.68 v hold13848/Y (HB4xp67_ASAP7_75t_L)
      1    0.78   17.60   31.85 1524.54 v _076488_/Y (AO32x1_ASAP7_75t_SL)
      1    1.33   35.87   85.26 1609.80 v hold13849/Y (HB4xp67_ASAP7_75t_L)
      1    2.49   10.93   27.40 1637.20 v place6707/Y (BUFx6f_ASAP7_75t_L)
      1    6.70  103.41  124.25 1761.44 v hold13850/Y (HB4xp67_ASAP7_75t_L)
                77.61    2.13 1763.57 v u_deskew_engine.u_context_ram1.u_macro/wdata_in[43] (fakeregfile_32x46)
                                -178.91   slack (VIOLATED)

On the tree's database at FF, the same pin has a short path from another register (``merge_fields1[3]``) that
joins the long one at ``_076487_`` and misses the RAM's 50 ps hold by 30.0 ps, while the long path has 418.3 ps of
setup slack at FF. The hold repair keeps a delay cell off a path only where the setup slack that it sees is too
small, and a hold session loads one corner, so at FF it saw room on the shared tail and filled it.

Change
------

In the hold sessions at FF (``hold.tcl``), and in the repair sessions' hold repair at FF (``eco.tcl``), the late
derate of data delays is raised from the constraints' 1.05 to 2.0 while hold is repaired, so that setup at FF reads
about what it reads at SS (the slow corner's delays were 1.6 to 2.5 times the fast corner's on the paths read: the
long path above reads -64.0 ps at FF with the derate). Hold is timed on early delays and does not change.

Results
-------

Hold sessions on top-N's tree, the same five sessions and order: f32 FF 5,579 delay cells (top-N 5,586) for 3,379
endpoints, scan_shift FF 182 (182), f32 SS 1 (1), f16 none; hold at the end of each session +10.0 ps at FF.

======================================= ==================== ====================
After the hold sessions (stage reports) top-N                top-O
======================================= ==================== ====================
f32 SS setup WNS / TNS                  -178.9 / -578.7 ps   -4.6 / -4.6 ps
f32 SS worst endpoint                   context RAM 1 wdata  datapath clock gate enable (as after the tree)
f32 SS hold                             +13.9 ps             +13.9 ps
f32 FF setup / hold                     +215.6 / +10.0 ps    +215.6 / +10.0 ps
======================================= ==================== ====================

Global route, the stage script of the committed flow (``grt.tcl``), f32 at SS on the global route's parasitics:

======================================= ==================== ====================
Global route                            top-N                top-O
======================================= ==================== ====================
before repair, setup WNS / TNS          -354.9 / -41,183 ps  -389.8 / -27,785 ps
before repair, hold                     -54.0 ps             -32.8 ps
after repair_design, setup WNS / TNS    -320.7 / -14,866 ps  -107.9 / -7,637 ps
after repair, setup WNS / TNS           -85.2 / -7,497 ps    -12.8 / -28.6 ps
after repair, hold                      -54.2 ps             -32.9 ps
overflow                                none                 none
wire                                    936,095 um           946,632 um
======================================= ==================== ====================

The repair's buffer removal
---------------------------

With the committed stage script, top-O's ``repair_timing`` stopped in its first iteration, on a path from the core
reset synchronizer, with

.. code-block:: text

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (258, 225) usage=65535 limit=3400

a usage counter of the incremental global route run below zero. It stopped at the same edge with the incremental
route closed and opened again between ``repair_design`` and ``repair_timing``, and again at four threads instead of
five. With buffer removal left out of the repair's moves (``-sequence vt_swap,sizeup,swap,buffer,clone,split``;
the other moves and their order as the default) the stage ran through with the figures above. top-N's repair
had removed 11 buffers with that move.

Detailed route
--------------

The stage script of the committed flow (``drt.tcl``) on top-O's global route, at eight threads beside top-N's
sign-off run, its own checks and a CI run: 10 passes in 103.5 minutes, peak 30.2 GB; markers 43,162, 11,340, 8,441,
528, 56, 11, 10, 7, 7 and 0; 798,116 um of wire and 929,623 vias (top-N: eight passes in 64.6 minutes at ten
threads, 793,354 um, 924,796 vias, 0 markers).

The routed database, read as the repair sessions read it (``extract.tcl``, then ``eco.tcl`` in f32 at SS):

.. code-block:: text

    routed f32 SS: setup -120.6 ps, hold -54.5 ps, 1513 slew or capacitance violations
    eco: 699 cells added, 1559 nets to route

top-N's f32 SS session read -166.5 ps, -55.7 ps and 1,153 misses at that point (after the f32 TT session's 19
cells) and repaired with 779 cells and 1,747 nets. The gain of 72 ps at global route shrank to 46 ps once routed,
and the routed database has 360 more slew or capacitance misses. The context RAMs are no longer among the worst endpoints. The worst path on
the extracted database (f32 SS, TNS -21.71 ns) runs inside the engine, from ``u_engine_pipeline.write_stage_port[0]``
to ``port_locked[12]``, and its launch clock arrives 105.2 ps after its capture clock (657.5 against 552.4 ps, of
which 71.1 ps come back as reconvergence pessimism); an ``AND3x1_ASAP7_75t_SL`` on it drives seven loads in 250.8
ps. The clock's share of this path is read in the section on clock arrivals below.

The repair sessions, their route, the final stage and sign-off on top-O are in the sections below.

Clock arrivals at the tree and once routed
------------------------------------------

A read-only OpenSTA session (f32 at SS, the stage scripts' libraries, views and constraints, clocks propagated)
listed the core_pll arrival at each of the top's 10,354 register clock pins, once on the tree's database with
placement estimates (clock wires at M5's resistance, as the tree stage sets them) and once on the routed database
with its extraction:

============================= ====================== ======================
core_pll arrival, f32 SS      tree (estimates)       routed (extracted)
============================= ====================== ======================
earliest / mean / latest      489.2 / 537.9 / 633.0  473.2 / 590.1 / 683.2
============================= ====================== ======================

The route adds 48.9 ps to the median pin (from -16.0 to +91.3 ps), most on the leaves of the gated datapath branch
(+72 to +79 ps on its slowest leaves). The worst path's two registers are 9.6 ps apart on the tree and 16.1 ps
apart once routed (``write_stage_port[0]`` at 612.3 ps, ``port_locked[12]`` at 596.1 ps). Of the 105.2 ps between
launch and capture in the path report, 71.1 ps come back as reconvergence pessimism, 16.1 ps are that difference,
and about 18 ps are the constraints' 5% early and late derates on the part of the two clock paths that they do not
share. The path thus loses about 34 ps to the clock, and a rebalance of the tree alone would not close it.

Repair sessions on the routed database
--------------------------------------

The seven sessions of the committed flow ran in a scratch folder on the routed database, in the flow's order, at
six threads, each on an extraction of its input made in a session of its own. The f32 TT session ran with the
stage script of commit 5abf914; the f32 SS session with that script spent 46 minutes in ``global_route
-end_incremental`` (single-threaded, in the maze stage of FastRoute, for 1,573 nets) and was stopped. The sessions
no longer keep an incremental global route open, since the route after them makes a fresh global route of every
net, and count clock nets among the touched nets (commit b16f2c5). The f32 SS session and the five after it ran
with that script, each in 10 to 12 minutes.

.. code-block:: text

    routed f32 TT: setup 95.1 ps, hold -37.3 ps, 750 slew or capacitance violations
    clock eco before: 171 clock pins over 60 ps on 19 nets, worst 135.7 ps
    clock eco after: 0 clock pins over 60 ps on 0 nets, worst 0.0 ps
    eco: 19 cells added, 8 nets to route
    routed f32 SS: setup -120.2 ps, hold -58.1 ps, 1506 slew or capacitance violations
    eco: 704 cells added, 1573 nets to route
    routed f16 SS: setup 106.0 ps, hold -85.2 ps, 14 slew or capacitance violations
    routed scan_shift SS: setup 4298.5 ps, hold -79.1 ps, 14 slew or capacitance violations
    routed f32 FF: setup 202.0 ps, hold -56.3 ps, 3 slew or capacitance violations
    eco: 998 cells added, 1990 nets to route
    routed f16 FF: setup 347.6 ps, hold -47.6 ps, 3 slew or capacitance violations
    routed scan_shift FF: setup 4424.1 ps, hold -68.7 ps, 3 slew or capacitance violations

The f32 SS session repaired 667 slew and one capacitance miss (635 buffers, 74 resized), took setup from -73.7 ps
on its estimates to +20.2 ps (39 buffers, 51 resized) and hold to +12.1 ps (28 delay cells). The f32 FF session
found 1,078 hold misses (-22.7 ps) with the late data derate at 2.0 and added 998 cells.

Before the route, the clock nets of the sessions' output were compared with those of the routed database (cells,
masters, places and pins): every clock net whose cells or pins a session had changed had lost its wire, and none
of the wired ones had changed, so the f32 TT session's older script left nothing that the newer one would have
treated otherwise.

Route after the sessions
------------------------

The route stage of the committed flow (``eco_route.tcl`` through ``route_retry.sh``) at ten router threads:
3,709 nets without wires, 1,195 clock nets with their wires left in place. It ran in one attempt, 117 minutes
(the detailed route's passes 27, 29, 23, 10, 2.5 and 1 minutes and four short ones), peak 33.3 GB; markers
42,598, 6,333, 4,136, 345, 30, 3, 1, 1 and 0; 806,168 um of wire and 944,384 vias; no antenna violation.

.. code-block:: text

    eco route: 3709 nets without wires, 1195 clock nets keep their wires, 0 nets named by the router
    eco route: full route ended at 0 markers; 1195 of the 1195 kept clock nets changed length

That count is wrong: the script compared the text of ``dbWire getLength``, which Tcl receives as a pointer, so
every net differed. Read again from the two databases by each wire's shape count and entry count, 1,104 of the
1,195 kept clock nets came out of the route unchanged and 91 changed (some by a few entries with the same shapes,
the delay nets of the root by more); the script now counts that way. The route thus kept most of the tree as the
sessions left it, which the sign-off run's clocks check reads below.

Final stage and sign-off
------------------------

The route left no marker, so the spot stage had nothing to do and no fix session is named: the route's output
entered the build folder as the fix stage's output, and the final stage, the GDS and the routed picture ran with
the committed recipes (``6_final`` 16 s, ``6_gds`` 25 s). The stage report at f32 SS:

.. code-block:: text

    6_final f32 SS: setup wns -171.9 ps, tns -18022.6 ps, hold wns 7.2 ps, tns 0.0 ps, 206 slew and 0 capacitance violations

``signoff run signoff/deskew_station.toml -j 10 --record`` on that build (signoff 1.6d, 84 minutes, started as soon
as the GDS existed) ends in SIGNOFF OPEN, 25 checks passing:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 2322 s
    OPEN  electrical   10 of 19 items passed, 2348 s
            fail slew/f32/SS: 206 pins over; worst place9370/A 0.6691 ns (at most 0.32), _097514_/A1 0.6274 ns
    OPEN  ir           0 of 2 items passed, 2354 s
            fail drop/VDD: 4.7206 % (at most 2), 33 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.5319 % (at most 2), 24.7 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    OPEN  slack        56 of 63 items passed, 2356 s
            fail setup/f32/SS: -0.17185 ns (at least 0), u_deskew_engine.u_engine_pipeline.apb_word0[11]$_DFF_P_/QN
                 to u_deskew_engine.restart_flag[2]$_SDFF_PN0_/D; 312 of 23624 endpoints miss, by 18.03 ns in all
            fail hold/f32/FF: -0.021091 ns (at least 0), u_octet1/lane_data[16] to slice[8].u_slice.low_word[16]$_DFFE_PP_/D;
                 23 of 23584 endpoints miss, by 0.1599 ns in all
    PASS  routing      6 of 6 items passed, 4190 s
    OPEN  clocks       23 of 24 items passed, 5009 s
            fail port_skew/f32/SS/core_pll: 0.067716 ns (at most 0.05), u_clock_root.ll_phase$_DFF_P_/CLK at 0.527,
                 mean 0.5947; 1 of 1185 port registers over
    SIGNOFF OPEN deskew_station (not signed off): 25 passed; open: ir, slack, clocks, electrical

========================================= =========================== ===========================
sign-off                                  top-N                       top-O
========================================= =========================== ===========================
setup, f32 SS                             -184.5 ps (331, 14.64 ns)   -171.9 ps (312, 18.03 ns)
setup, f16 SS                             +78.7 ps                    +128.3 ps
hold, FF (every mode)                     -17.2 ps                    -21.1 ps
hold, scan_shift SS                       +5.9 ps                     +16.3 ps
slew misses at SS                         224                         206
clock-pin slew at TT (limit 60 ps)        66.75 ps, a fail            48.0 ps
core_pll port skew (limit 50 ps)          52.6 ps, a fail             67.7 ps, a fail
power at TT                               152.40 mW                   152.42 mW
wire                                      806,169 um                  805,632 um
========================================= =========================== ===========================

Clock-pin slew passes with the untouched clock nets left wired through the route. The port skew miss is the
``ll_phase`` register's: the typical-corner session moves it beside its port with a clock buffer of its own
(``clkport_ll_phase``) fed from a leaf of the root net, which clocks it at 527.0 ps against the port registers'
mean of 594.7 ps; in top-N it read 52.6 ps. The hold misses at FF are top-L's kind, from a partition output into
a slice's register. The f32 SS setup is 12.6 ps better than top-N's and its TNS 3.4 ns worse: the worst path
(``apb_word0[11]`` to ``restart_flag[2]``) has a register output driving 36.3 fF with 354 ps of slew and an
``AOI211x1`` driving 25.9 fF with 381 ps, on wires of the route after the sessions.

runs/signoff.csv now holds top-O's figures. Own checks on top-O (``scripts/checks.mk`` targets, the sign-off
folder given as ``TOP_SIGNOFF``):

.. code-block:: text

    CHECK slvt_share PASS 7.3% 25%
    clock_insertion deskew_station f32: ... insertion 727.8 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/CLK, skew 187.8 ps
    clock_insertion deskew_station f16: ... insertion 1261.6 ps ..., skew 193.5 ps
    CHECK clock_insertion FAIL 728/1262/194/212/40ps 600/715/100/350/80ps
    ram_drop VDD: 2.07% ...; ram_drop VSS: 2.19% ...
    CHECK ram_drop FAIL 2.19% 2%
    flat_timing f32 SS (max RC): setup WNS -171.9 ps TNS -18275.5 ps at u_deskew_engine.restart_flag[2]$_SDFF_PN0_/D
    flat_timing f32 FF (min RC): hold WNS -17.6 ps TNS -57.7 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/SI
    flat_timing scan_shift SS / FF: hold WNS 34.3 / 10.3 ps
    CHECK flat_timing FAIL -171.9ps 0ps
    CHECK utilization FAIL -27.3pt +-5pt
    CHECK clock_slew PASS n/a none
    CHECK scan_shift_sim PASS 0mismatches/164chains/0untraced 0mismatches/0untraced
    CHECK reset_xcheck PASS 0unknown 0unknown
    CHECK latency PASS 14.87cycles 24cycles

Idle power was not run on top-O.

The drop check was tried again on top-O's final database with the requirements' RAM powers as adders below zero
(-0.40 mW for each 64x64 RAM, -4.01 mW for each 32x46 RAM; ``signoff validate`` passes them) in a run of its own
(``--only ir``): it stops after 603 s with 'power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a
power above zero', as on top-N, so the ir row stays a ``tool:`` row.
