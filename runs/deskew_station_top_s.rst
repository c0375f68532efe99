Repair on the kept-wire route, with the slew split and the hold patch (top-S)
=============================================================================

top-S starts from top-R's routed database (runs/deskew_station_top_r.rst). The wires of the 25 nets whose pins
top-Q's sessions had swapped were taken off first: 21 had wires in top-R, the other four had been routed afresh
there. A probe compared each cell's pin-to-net map with top-O's routed database, and the nets had then kept their
wires in the sessions' output. Then these steps ran, each on an extraction of its input made in a session of its
own, at six OpenROAD threads:

1. repair sessions f32 SS, f32 FF and f32 SS (``eco.tcl`` of commit 96472b2, which counts the nets on swapped pins
   as touched);
2. the slew split (``split.tcl``);
3. the hold patch at FF (``hold_patch.tcl``);
4. a last f32 SS session.

After them came the route stage in its kept-wire mode (``TOP_ROUTE_KEEP=all``, through ``route_retry.sh``) at ten
router threads, then the final stage, the GDS and a complete sign-off run. All ran stage by stage in a scratch
folder; the scripts are those of commit 51b17b2, which also makes these steps the fix stage's default list in
``flow/deskew_station/stages.mk``.

Cause
-----

top-R read -81.3 ps of f32 SS setup, 67 slew misses at SS (worst 0.76 ns on a scan-enable net) and hold -10.4 ps at
FF into partition scan inputs. Its route had kept every untouched wire. Each earlier round had reached about +20 ps
on the sessions' estimates, which the route then lost.

The steps
---------

.. code-block:: text

    1 f32_SS   eco: 25 signal nets without wires
               routed f32 SS: setup -81.2 ps, hold 14.1 ps, 65 slew or capacitance violations
               eco: 8 cells added, 34 pins of unmoved cells on other nets, 89 nets to route
    2 f32_FF   eco: 106 signal nets without wires
               routed f32 FF: setup 189.2 ps, hold -20.2 ps, 27 slew or capacitance violations
               eco: 22 cells added, 22 pins of unmoved cells on other nets, 44 nets to route
    3 f32_SS   eco: 150 signal nets without wires
               routed f32 SS: setup 20.8 ps, hold 14.1 ps, 63 slew or capacitance violations
               eco: 1 cells added, 1 pins of unmoved cells on other nets, 3 nets to route
      split    split: 107 nets with a pin over 256 ps
               split: 89 nets split, 158 buffers added, 18 nets left, 247 nets to route
      patch    hold patch: 6 delay cells, hold 8.5 ps and setup 190.2 ps at FF on estimates, 12 nets to route
    4 f32_SS   eco: 410 signal nets without wires
               routed f32 SS: setup 21.8 ps, hold 17.4 ps, 12 slew or capacitance violations
               eco: 0 cells added, 0 pins of unmoved cells on other nets, 0 nets to route

- The first f32 SS session read top-R's -81.2 ps on its extraction, as sign-off does. Its setup repair reached
  +20.6 ps on its estimates with 25 resized cells (17 of them threshold-voltage swaps), 2 buffers and 7 pin swaps.
- The f32 FF session found 27 hold misses (-16.5 ps) and ended at +12.0 ps with 12 delay cells. The next f32 SS
  session read +20.8 ps, so those cells cost the slow corner nothing here.
- In the three sessions, ``repair_design`` found 112, 55 and 105 slew misses (at a 20% margin) and inserted 6, 0 and
  1 buffers. Each time it reported none left, while the extraction still read 65, 27 and 63 misses against the
  limit. It times each net that it visits on its placement estimate: a net whose routed wire is far more resistive
  than its Steiner tree looks repaired to it. The worst was the scan-enable net ``net17983``: a ``BUFx16f``, three
  synchronizer flops 140 um away, 51 fF of wire and 0.76 ns.
- The split reads the extracted wires alone. It found 107 nets with a pin over 256 ps (the 320 ps limit less 20%).
  Of those, it split the 89 whose driver lies 28.7 to 146.7 um from its loads' centre, with ``BUFx6f`` buffers
  evenly along the line, one for each 50 um: 158 buffers in all. It left 18 nets whose driver lies 6.5 to 24.4 um
  from its loads. On the last session's estimates, the slew and capacitance misses fell from 63 to 12.
- The hold patch found six endpoints under 8 ps at FF, all partition scan inputs: ``u_octet3/scan_in[6]`` -10.4 ps
  and ``u_octet1/scan_in[5]`` -8.2 ps, the misses of top-R's sign-off, and ``u_octet2/scan_in[7]``, ``[4]`` and
  ``[3]``, and ``u_octet1/scan_in[0]``. It gave each a delay cell beside its pin, and hold read +8.5 ps on
  estimates. The f32 FF session's ``repair_timing -hold`` had not touched these paths and had reported +12.0 ps;
  why it passed them by was not traced.
- Each step took 6 to 9 minutes and at most 2.1 GB.

The route
---------

.. code-block:: text

    eco route: 411 nets without wires, 73883 nets keep their wires (1240 clock nets), 728 nets named by the router or on scan-enable pins
    eco route: route ended at 0 markers; 136 of the 73883 kept nets changed their wires (34 of the 1240 clock nets)

- One attempt, 39 minutes, peak 33.7 GB. Markers 13,979, 1,343, 636, 18, 2, 2 and 0 in seven passes; 804,874 um of
  wire and 915,621 vias; no antenna violation.
- The script then stopped with an error after its last line (``write_db``). Its comments had been edited in the
  working tree while it ran, and the interpreter read on into the changed file. The route stage took this for a
  failure, so the final stage was started by hand on the database that had been written. A probe first found a wire
  on each of its 75,022 signal nets.

Where the fresh nets went
-------------------------

The nets that the steps had touched were routed at 1.9 times their pin spread (the half-perimeter of their pins):
22,290 um for 11,851 um over 410 nets. 5,587 um of that is on M2 and M3. Split nets of 24 to 33 um came out at 100
to 137 um. Two routes of top-Q's 982 touched nets compare as follows:

- the kept-wire route (top-R): 39,398 um for 24,299 um, 1.62 times, 12,909 um on M2 and M3;
- top-Q's route of every signal net: 31,755 um, 1.31 times, 8,424 um on M2 and M3.

The repair steps estimate each touched net on its Steiner tree, so a route that keeps every other wire costs those
nets the most. The worst path of the stage report below runs through three nets whose pins top-Q had swapped, which
top-R had left open and this route routed afresh: ``net9650`` (18 loads, 194 um for 95), ``net6830`` (72 um for 46)
and the inputs of ``_057002_``.

Stage reports
-------------

.. code-block:: text

    6_final f32 SS: setup wns -174.1 ps, tns -22570.0 ps, hold wns 29.7 ps, tns 0.0 ps, 33 slew and 0 capacitance violations
    6_final f32 FF: setup wns 187.7 ps, tns 0.0 ps, hold wns 8.5 ps, tns 0.0 ps, 33 slew and 0 capacitance violations

The worst setup path runs from ``u_engine_pipeline.write_stage_port[3]`` to ``u_engine_pipeline.read_pointer[29]``.
On it, ``_057002_`` (``AND2x4``) takes 161.5 ps behind ``place9650``, and ``_077996_`` 104.4 ps behind
``place6830``. Hold at FF passes (+8.5 ps, the hold patch's estimate).

Sign-off
--------

``signoff run signoff/deskew_station.toml -j 10 --record --out build/signoff_tops`` (signoff 1.6d, 62 minutes,
started as soon as the GDS existed, beside the two stage reports above):

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 517 s
    OPEN  ir           0 of 2 items passed, 1507 s
            fail drop/VDD: 4.7251 % (at most 2), 33.1 mV at u_deskew_engine.u_context_ram0.u_macro (181.348, 107.904)
            fail drop/VSS: 3.5367 % (at most 2), 24.8 mV at u_deskew_engine.u_context_ram1.u_macro (201.436, 107.136)
    OPEN  electrical   10 of 19 items passed, 1585 s
            fail slew/f32/SS: 33 pins over; worst u_clock_root.u_rate_sync.data_out$_DFF_P_/SE 0.5344 ns (at most 0.32), _073351_/B 0.3849 ns (at most 0.32)
            fail slew/f32/TT: 20 pins over; worst u_clock_root.u_rate_sync.data_out$_DFF_P_/SE 0.5261 ns (at most 0.32), _074815_/A 0.3624 ns (at most 0.32)
            fail slew/f32/FF: 33 pins over; worst u_clock_root.u_rate_sync.data_out$_DFF_P_/SE 0.5235 ns (at most 0.32), _077926_/B 0.3599 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 1588 s
    OPEN  slack        62 of 63 items passed, 1589 s
            fail setup/f32/SS: -0.17408 ns (at least 0), u_deskew_engine.u_engine_pipeline.write_stage_port[3]$_DFF_P_/QN to u_deskew_engine.u_engine_pipeline.read_pointer[29]$_DFF_P_/D; 285 of 23624 endpoints miss, by 22.57 ns in all
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  routing      6 of 6 items passed, 3115 s
    SIGNOFF OPEN deskew_station (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check passes: core_pll port skew 26.5 ps at most (f32 SS, limit 50), ``ll_phase`` 23.2 ps in f16 SS,
core_div2 26.6 ps (limit 100), scan_clk 34.9 ps (limit 500), clock-pin slew 47.9 ps at TT (limit 60).

==================================== ========================= ============================ =========================
sign-off                             top-Q                     top-R                        top-S
==================================== ========================= ============================ =========================
setup, f32 SS                        -100.4 ps (342, 13.83 ns) -81.3 ps (139, 5.46 ns)      -174.1 ps (285, 22.57 ns)
setup, f16 SS                        +21.8 ps                  +21.0 ps                     +18.5 ps
hold, FF (f32 and f16 / scan_shift)  -11.0 ps / -1.6 ps        -10.4 ps / +10.5 ps          +8.5 ps / +1.2 ps
hold, TT                             +1.2 ps                   +1.4 ps                      +19.1 ps
slew misses at SS / TT / FF          96 / 38 / 29              67 / 39 / 45                 33 / 20 / 33
capacitance misses                   1                         none                         none
open nets                            none                      20                           none
clock-pin slew at TT (limit 60 ps)   44.1 ps                   47.9 ps                      47.9 ps
core_pll port skew (limit 50 ps)     27.1 ps                   26.1 ps                      26.5 ps
drop VDD / VSS                       4.72% / 3.53%             4.72% / 3.53%                4.73% / 3.54%
power at TT                          152.58 mW                 152.61 mW                    152.69 mW
placed cells / cell area             71,136 / 9,911.2 um2      71,136 / 9,911.2 um2         71,331 / 9,938.9 um2
wire                                 798,300 um                806,932 um                   804,874 um
==================================== ========================= ============================ =========================

Own checks on top-S
-------------------

``scripts/checks.mk`` targets with ``TOP_SIGNOFF=build/signoff_tops``, run beside the sign-off run:

.. code-block:: text

    CHECK slvt_share PASS 7.3% 25%
    CHECK utilization FAIL -27.3pt +-5pt
    CHECK scan_shift_sim PASS 0mismatches/164chains/0untraced 0mismatches/0untraced
    CHECK clock_slew PASS n/a none
    ram_drop VDD: 2.08% with 597654 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 80 feed points
    ram_drop VSS: 2.19% with 597654 cell powers, the RAMs at fakeregfile_64x64 3 mW, fakeregfile_32x46 1.5 mW, each partition at 13.41 mW, 65 feed points
    CHECK ram_drop FAIL 2.19% 2%
    clock_insertion deskew_station f32: core_pll reaches 21506 sinks (36 macro pins) behind core_clk, insertion 718.8 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/CLK, skew 183.8 ps
    clock_insertion deskew_station f16: core_div2 reaches 21506 sinks (36 macro pins) behind core_clk, insertion 1350.6 ps at slice[8].u_slice.stage_word[107]$_DFFE_PP_/CLK, skew 189.3 ps
    CHECK clock_insertion FAIL 719/1351/189/212/40ps 600/715/100/350/80ps

``make flat-timing`` (both netlists, per-instance parasitics, ``CHECK_JOBS=3``, run after the sign-off run,
about 25 minutes):

.. code-block:: text

    flat_timing f32 SS (max RC): setup WNS -174.1 ps TNS -22570.0 ps at u_deskew_engine.u_engine_pipeline.read_pointer[29]$_DFF_P_/D, hold WNS 29.7 ps TNS 0.0 ps at u_read_schedule.read_pointer[177]$_SDFFE_PN0P_/SI
    flat_timing f32 FF (min RC): setup WNS 193.8 ps TNS 0.0 ps at u_unstripe.segment[6].u_segment.segment_byte_en[10]$_SDFFE_PN0P_/SI, hold WNS 10.6 ps TNS 0.0 ps at u_octet3/u_idle.u_elecidle_core_sync.stage1[2]$_DFF_P_/SI
    flat_timing f16 SS (max RC): setup WNS 18.5 ps TNS 0.0 ps at u_clock_root.u_pll_gate.u_icg/ENA, hold WNS 29.7 ps TNS 0.0 ps at u_read_schedule.read_pointer[177]$_SDFFE_PN0P_/SI
    flat_timing f16 FF (min RC): setup WNS 319.6 ps TNS 0.0 ps at ll_phase, hold WNS 10.6 ps TNS 0.0 ps at u_octet3/u_idle.u_elecidle_core_sync.stage1[2]$_DFF_P_/SI
    flat_timing scan_shift SS (max RC): setup WNS 4173.4 ps TNS 0.0 ps at scan_out[121], hold WNS 34.8 ps TNS 0.0 ps at u_deskew_engine.u_engine_pipeline.apb_word1[22]$_DFF_P_/SI
    flat_timing scan_shift FF (min RC): setup WNS 4368.5 ps TNS 0.0 ps at scan_out[121], hold WNS 12.2 ps TNS 0.0 ps at u_deskew_engine.port_locked[0]$_SDFF_PN0_/D
    CHECK flat_timing FAIL -174.1ps 0ps

Flat timing reads setup as sign-off does and meets hold in every mode at SS and FF, including the partitions' own
paths, whose worst is +10.6 ps inside ``u_octet3``. The top's SLVT share is 3.0% (2,128 of 71,331 cells). Idle
power, latency and the four-state reset check were not run on top-S.

What this says
--------------

- The split and the hold patch did what they were written for. The slew misses fell from 67 to 33, and hold passes
  in every mode and corner for the first time at the top. No opens remain.
- The scan-enable net of the clock root's synchronizers still reads 0.53 ns after three split buffers. The route
  gave its new segments detours of their own.
- Setup is the worst of the three records. The kept-wire route gives the nets that the repair touches the longest
  routes, and the repair estimates those nets without detours. top-Q's route of every signal net spread the detours
  over all nets.
- The fix stage's committed defaults stay top-Q's (commit 28d4622).
