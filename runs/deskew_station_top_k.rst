Top ECO with placement estimates for new nets, and the guides it routed on (top-K)
=================================================================================

top-K starts, like top-H to top-J, from the routed database of top-G (``5_2_route.odb``, flow at commit cf846fb),
with the signed-off partition's views (octet-09). It runs the ECO sessions of commit b3d50e3, the full route on the
kept guides and the spot stage of commit da9168b, and the fix stage of commit 0f43591. The stages ran as
``make top-final -o top-route``. The grid, placement, tree and route stages of top-G are not rebuilt, so this layout
keeps top-G's grid below M8.

Changes against top-J
---------------------

- Estimates for new nets (eco.tcl). Each repair session other than the clock session at TT runs
  ``estimate_parasitics -placement`` and then reads the routed nets' extraction again over it, just before its
  repairs. ``repair_design`` and ``repair_timing`` then time each net that they make or change on its Steiner tree,
  and every routed net as extracted; the warning EST-0027 (wire-load models) is gone from every session. The
  estimate has to follow the fillers' removal and the tie split: an estimate made before those edits stopped the
  clock session with EST-0104 (inconsistent parasitics state) at its first ``insert_buffer``.
- No wire limit. The 150 um limit of top-J is gone; the 20% slew and capacitance margins stay.
- Fix stage (fix.tcl, new; replaced after top-L by a second round of the repair sessions). After the route and the spot stage, a session in f32 at SS reads the routed database's
  extraction, repairs slew, capacitance and setup with the new nets on placement estimates, and routes what it
  touched incrementally. A clean database, a route with markers and a router that stops all pass the input on.

Repair sessions
---------------

.. code-block:: text

    routed f32 TT: setup 106.3 ps, hold -35.5 ps, 10931 slew or capacitance violations
    ties: 2 tie nets split into 74 tie cells of at most 16 loads
    eco: 91 cells added, 206 nets to route
    routed f32 SS: setup -95.3 ps, hold -57.0 ps, 11674 slew or capacitance violations
    [INFO RSZ-0034] Found 646 slew violations.
    [INFO RSZ-0038] Inserted 1507 buffers in 611 nets.
    eco: 1610 cells added, 2538 nets to route
    routed f16 SS: setup 118.2 ps, hold -89.3 ps, 1 slew or capacitance violations
    eco: 5 cells added, 10 nets to route
    routed scan_shift SS: setup 4263.9 ps, hold -134.9 ps, 1 slew or capacitance violations
    eco: 34 cells added, 68 nets to route
    routed f32 FF: setup 203.0 ps, hold -38.8 ps, 0 slew or capacitance violations
    eco: 1059 cells added, 2105 nets to route
    routed f16 FF: setup 346.5 ps, hold -40.7 ps, 0 slew or capacitance violations
    eco: 11 cells added, 21 nets to route
    routed scan_shift FF: setup 4427.9 ps, hold -98.3 ps, 0 slew or capacitance violations
    eco: 52 cells added, 103 nets to route

The f32 SS session still found 646 slew violations, all on routed nets as extracted, and buffered 611 nets, as
top-J's did (632). The trial of top-J, which estimated every net, had found 53: the extraction, not the estimate,
is what the routed top has.

Route
-----

The full route on the kept guides took 66 minutes at 10 threads (peak 31.5 GB) and ended at 0 markers after 10
passes; the spot stage found no marker against a macro and passed the database on.

.. code-block:: text

    44031 7894 6031 283 22 10 10 3 3 0

Fix stage
---------

.. code-block:: text

    fix: routed, f32 SS setup -1002.2 ps, 565 slew and 7 capacitance violations
    fix: 78 cells added, 358 nets to route
    fix: repaired, on estimates for the touched nets, f32 SS setup 10.7 ps, 385 slew and 1 capacitance violations
    [ERROR DRT-1231] Pin slice\[1\].u_slice.have_low\[0\]$_SDFFE_PP0P_/SI does not have access point
    fix: the router stopped (DRT-1231); the input passes on unchanged

The incremental route stopped in its third pass on a scan input that the fix had not touched, the trap that
top-I's incremental route met too. The final database is therefore the route's, unchanged.

Why the routed top misses: the guides
-------------------------------------

The 565 slew misses of the fix session's reading lie on 309 nets, nearly all driven by buffers (BUFx10 99, BUFx12f
49, BUFx3 47, BUFx4f 27) with two loads on average and 67 um of pin spread. Their extraction is far beyond their
spread: ``net17178``, a BUFx10 to one BUFx3 load 75.5 um away, carries 75.8 fF and 14.0 kOhm in 99 segments, and its
load sees 1.35 ns of slew. The guides that the route followed explain it. Measured on the routed database as the
sum of the guide boxes' lengths over the net's pin spread, those nets' guides were 6.3 times their spread on average
(284 of 291 nets above 3 times; ``_051055_``: 856 um of guides for 75 um), against 1.0 for a sample of 42 other
signal nets. The nets that the repair sessions made or touched are routed by their incremental global route, and
those guides went the long way round; the full route then kept them.

A fresh global route of every net on the sessions' output, with the adjustments of the global-route stage (a scratch
session, the global-route part of the route script of commit 2bbc918), took the same nets' guides to 1.8 times
their spread on average, 7 of them above 3 times. The route script now begins with that global route. It has not
been routed in detail yet.

The stage reports
-----------------

The final stage's reports (report.tcl) read +119.6 ps of setup in f32 SS and no slew miss for top-K, while the
extraction of the same database in the fix session read -1,002.2 ps and 565 misses: ``extract_parasitics`` alone
does not annotate the timing. The reports now write the extraction and read it back (commit ae1c5db). No earlier
figure in the run records came from those reports.

RAM power in the drop analysis
------------------------------

The requirements take 3 mW for each 64x64 RAM and 1.5 mW for each 32x46 RAM in the drop analysis. sign-off adds the
configuration's ``macro_mw`` to the power that the RAM's Liberty view gives on the workload (3.396 mW for a deskew
RAM and 5.511 mW for a context RAM in top-J's run), so up to top-J the analysis took the RAMs at 6.4 and 7.0 mW.
The adders are now -0.40 and -4.01 mW (commit a480208), and the drop trials of runs/deskew_station_ir.rst were
repeated at the requirements' figures.

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 8 --record --out build/signoff/deskew_station`` on the final database
and GDS of top-K, flow at commit ae1c5db with the configuration of commit a480208, every check, 3,372 s. Verdict
SIGNOFF FAIL: 25 checks pass; slack and electrical stay open; power and ir stopped on the configuration, since
signoff refuses a ``macro_mw`` below zero ("fakeregfile_64x64 must be a macro of the layout, with a power above
zero"), although ``signoff validate`` had passed it. The run wrote the top's figures to runs/signoff.csv; it wrote no
power figure. The power and ir checks then ran again with the adders removed (below).

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  routing      6 of 6 items passed, 2987 s
    PASS  clocks       24 of 24 items passed, 3369 s
    ERROR power        0 of 1 items passed, 1480 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    OPEN  electrical   1 of 19 items passed, 1708 s
            fail slew/f32/SS: 578 pins over; worst _092838_/B 1.501 ns (at most 0.32), _092577_/B 1.501 ns (at most 0.32)
            fail capacitance/f32/SS: 8 pins over; worst _096145_/Y 49.43 fF (at most 23.04), u_deskew_engine.u_engine_pipeline.apb_word0[10]$_DFF_P_/QN 71.29 fF (at most 46.08)
            fail capacitance/scan_shift/SS: 9 pins over; worst _077839_/Y 76.31 fF (at most 46.08), _096145_/Y 49.43 fF (at most 23.04)
    OPEN  slack        54 of 63 items passed, 1710 s
            fail setup/f32/SS: -1.0082 ns (at least 0), u_clock_root.u_core_reset.rst_out_n$_DFF_PN0_/QN to slice[7].u_slice.marker_deferred[0]$_SDFF_PN0_/D; 1239 of 23624 endpoints miss, by 284.9 ns in all
            fail setup/f16/SS: -0.038231 ns (at least 0), u_clock_root.u_core_reset.rst_out_n$_DFF_PN0_/QN to slice[7].u_slice.marker_deferred[0]$_SDFF_PN0_/D; 3 of 23624 endpoints miss, by 0.07012 ns in all
            fail hold/f32/FF: -0.001768 ns (at least 0), scan_in[121] to u_octet3/scan_in[5]; 3 of 23584 endpoints miss, by 0.00383 ns in all
            fail hold/scan_shift/SS: -0.32391 ns (at least 0), apb_paddr[4] to u_apb_interface.u_apb_crossing.request_address[4]$_DFFE_PP_/D; 85 of 22475 endpoints miss, by 20.14 ns in all
    SIGNOFF FAIL deskew_station (not signed off): 25 passed; failed: power; open: ir, slack, electrical

Against top-J:

- routing, lvs, drc and clocks pass again on the new route.
- setup is better, -1,008.2 ps in f32 SS on 1,239 endpoints (top-J -1,685.3 ps on 1,647), and f16 SS misses by
  38.2 ps on 3 endpoints (top-J -715.3 ps); output setup is met (top-J -189.3 ps). The worst path leaves the core
  reset synchronizer and runs through ``wire16618`` (a BUFx16f with 82 fF) and ``wire16614`` (a BUFx16f with 114 fF
  to nine pins), behind which the loads see 1.5 ns of slew: the detoured nets above.
- slew misses 578 at SS (top-J 942), worst 1.50 ns (2.49 ns); 8 capacitance misses (10).
- hold in scan_shift is worse, -323.9 ps at SS on 85 APB inputs (top-J -55.2 ps at FF): in shift the APB clock
  passes the scan clock mux ``_077839_``, whose net carries 76.3 fF, so the APB registers take their clock late.
  f32 and f16 miss hold by 1.8 ps at FF on three scan inputs into ``u_octet3``.
- 70,966 placed cells at the top (SLVT 3.0%), cell area 9,854.9 um2, 884 mm of signal wire; mutants 26 of 30 and 18
  of 20 in control; coverage 100% of lines and 99.5% of branches.

Power and drop without the negative adders
------------------------------------------

``signoff run signoff/deskew_station.toml --only power,ir -j 4 --out build/signoff_pi_k`` on the same database, with
the ``macro_mw`` adders removed, so that each RAM stands at its Liberty power on the workload (3.40 and 5.51 mW), the
nearest to the requirements' 3 and 1.5 mW that sign-off takes:

.. code-block:: text

    PASS  power        8 of 8 items passed, 464 s
    OPEN  ir           0 of 2 items passed, 704 s
            fail drop/VDD: 3.5993 % (at most 2), 25.2 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.9191 % (at most 2), 27.4 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    figures: power_mw=152.86

top-J read 5.11% and 5.56% with the RAMs at 6.4 and 7.0 mW. The worst place is now a context RAM, which the
analysis takes at 5.51 mW against the requirements' 1.5 mW.

The final stage's reports of top-K, made again with the extraction read back, agree with sign-off: setup -1,008.2 ps
in f32 SS and -38.2 ps in f16 SS, hold -1.8 ps at FF in f32 and f16 and -336.5 ps in scan_shift SS (sign-off
-323.9 ps), 578 slew misses at SS. The routed picture (doc/figures/deskew_station_routed.png) shows M7 wiring packed
over the two middle partitions, where most of the detoured nets cross.

Own checks on top-K
-------------------

On the same database and the sign-off run's extraction (``CHECK_OUT=build/checks_k``):

- ``make flat-timing``: FAIL, setup -1,008.2 ps in f32 SS and -38.2 ps in f16 SS, as sign-off reads them; hold met in
  f32 and f16 (+3.8 ps at FF), -293.8 ps in scan_shift SS.
- ``make clock-insertion``: FAIL, core_clk 707.3 ps in f32 and 1,271.1 ps in f16, skew 189.1 and 187.7 ps; pclk
  212.4 ps, skew 40.1 ps, from the partition pin.
- ``make scan-shift-sim``: PASS, 164 chains with no mismatched bit.
- ``make slvt-share``: PASS, 7.3% in the partition and 3.0% at the top.
- ``make ram-drop`` (new, with ``TOP_POWER`` at the power report of the run above): FAIL, 2.56% on VDD and 3.29% on
  VSS with the RAMs at 3 and 1.5 mW and each partition at 13.41 mW; its self-test case passed.
- ``make idle-power`` was not run on top-K.

After top-K: the route with a fresh global route (top-L)
--------------------------------------------------------

The route script of commit 2bbc918 ran on the same repair sessions' output (``make top-eco -o top-route``): a fresh
global route of every net, then the full detailed route, 10 passes in 4,795 s at 10 threads (peak 31.9 GB), ending
at 0 markers:

.. code-block:: text

    41874 10879 8390 647 95 32 26 24 24 0

Read in a scratch session on its extraction (``extract.tcl``), before the spot, fix and final stages and without
fill or the M8 and M9 mesh: f32 SS setup -155.3 ps (TNS -4.5 ns), 215 slew misses and no capacitance miss, against
top-K's -1,008.2 ps (TNS -284.9 ns), 578 and 8 on the same reading. The spot, fix and final stages and sign-off have
not run on it.
