Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second review of the plan added cases S1 to S4. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs.

============ =================================================== ========= ============================================== ===================================
Finding      Failing case                                        Severity  Fix                                            Covered by
============ =================================================== ========= ============================================== ===================================
R1           pclk 300 ppm faster than core_clk. A FIFO of raw    serious   FIFO entries of two pclk words, popped         bench ``test=ppm``
             words read at most one a cycle overflows after                whenever the gearbox has room, so pclk may
             about 13,000 cycles and drops a word on every lane.           run up to 1.5% fast.
R2           core_rst_n alone while a x16 port has 15 lanes      serious   A sequencer writes the idle context into all   bench ``test=resets``
             reported. The stale context entry completes at the            32 entries after every core reset, and the
             next marker and misaligned bytes leave as valid.              engine and APB wait for it.
R3           A x2 port with one lane 30 words behind, or one     serious   6-bit write and read pointers, an occupancy    bench ``test=skew``, ``test=resets``
             octet reset under a x16 port: 5-bit pointers wrap             limit, block lock per lane and an acquisition
             and later SKP checks pass modulo 32.                          timer. Overrun or lost lock restarts the port.
R4           A framing error hides one lane's SKP on a x4 port,  serious   One reported flag per lane. A second report    bench ``test=errors``
             and a count of reports reaches 4 at the next SKP              or a framing error restarts acquisition.
             with a stale pointer.
R5           pipe2_rst_n pulsed while octet 2 is idle. Both      serious   Each branch's synchronized reset is ORed into  bench ``test=idle``, ``test=resets``
             branches are gated, no flop sees the reset and the            its gate enable, the idle synchronizers sit on
             FIFO handshake waits on stopped clocks.                       the ungated part, reset lengths count from the
                                                                           opening of the gate.
R6           A link at 16 GT/s leaves electrical idle. The 32    serious   The aligner matches the EIEOS of the rate      bench ``test=f16``
             GT/s EIEOS matcher never locks on runs of 16.                 given by the quasi-static ``cfg_rate_f16``.
R7           A framing error on lane 5 of a x4 port that is two  serious   A flag array of one bit per lane per block,    bench ``test=bifurcation``, ``test=errors``
             words ahead of lane 7. The RAM word has no room for           addressed with the RAM.
             a flag, so the byte enables mark the wrong word.
R8           Top flops and partition pins balanced to one        serious   The top balances the partitions' flops (pin    flat skew measurement, f32 and f16
             arrival. The partition's own insertion puts lane              arrival plus the model's insertion) with its   (top-K: 189 ps in f32, misses 100)
             launch flops 210 to 250 ps after the top's capture.           own flops and RAMs.
R9           An 8 um channel between a face-to-face RAM pair     serious   Pair channels of 14 um, a row of about 250 um. pair channels 46 to 50% filled
             must hold 384 scan flops, 256 muxes and hold cells,                                                          (runs, top floorplan)
             98% full.
R10          The cut at octet 2's west edge needs 2,560 wires    serious   Lanes are assembled at their RAMs and cross    centre-cut run: overflow 103,768
             against about 1,700 usable tracks.                            as 32-bit words, reversal folds into the       to 1,166; none in the routed top's
                                                                           transpose: about 1,100 wires remain.           global route (runs, top route)
R11          RAMs clocked 50 ps early, 40 ps of partition        serious   RAMs clocked at the mean, input hold repaired  flat skew measurement with OCV
             spread and 37 ps of derate on the unshared path               with delay cells, 100 ps shared as 40 inside   (top-K: 189 ps with derates, misses)
             make 107 ps of skew.                                          a partition, 20 of top balance, 40 of derate.
r1           Divider and glitch-free mux registers on            minor     Left out of the chains with a listed reason,   scan shift simulation: 164 chains,
             core_pll_clk break a core chain in scan shift.                 and ``scan_mode`` forces the select.          no mismatch (routed layouts)
r2           Reads and writes of a half on one parity meet on    minor     Writes on the opposite parity to reads.        bench ``test=workload``
             one address and cost a cycle.                                                                                (``latency_cycles``)
r3           A 50 ps early RAM clock is 27 ps at FF, so input    minor     Covered by R11.                                fast-corner hold of RAM inputs
             hold still fails.                                                                                            (top-K: met, +3.8 ps at FF)
r4           The top's registers alone are 94% of its planned    minor     Top area estimate raised, region about 44 um.  first synthesis of the top
             cell area.
r5           RAMs 7 and 8 back to back leave no channel for the  minor     A gap at the row's centre, which now also      top floorplan picture
             clock root.                                                   holds the context RAMs and the engine.
S1           Idle gating stops an octet with valid words in its  serious   A branch is gated only after its pipeline has  bench ``test=idle``
             pipeline. The top takes the frozen lane word as new           drained and its valid and lock outputs are
             in every cycle and lock never falls.                          low. The top's datapath branch follows the
                                                                           same rule.
S2           In f16 the link layer sees neither ``core_div2``    serious   Output ``ll_phase``, the divider's phase on    timing of ``ll_phase`` in f32 and f16
             nor its phase, and may capture each word on the               ``core_pll``, specified for the link layer.    (top SDC)
             wrong edge or twice.
S3           SKP then SDS on a x2 port with 6 cycles of skew.    serious   A lane reports a marker only when the block    bench ``test=skew``, ``test=markers``
             Lane 0's second marker arrives before lane 1's                before it was no marker, so a run of markers
             first, acquisition restarts twice, and data is lost           reports once. A block with a framing error
             until the next SKP.                                           ends the lane's lock.
S4           The acquisition timer in the context RAM advances   serious   One timer per port in flops, counting every    bench ``test=skew``
             only at marker events, so lanes lock on different             cycle, whose expiry clears the port's reported
             SKPs after a retrain.                                         flags and pending events directly.
============ =================================================== ========= ============================================== ===================================

R8, R11 and r3 are covered by the project's own checks on the routed top, top-L (runs/deskew_station_top_l.rst):
``make clock-insertion`` reads core_clk flat from the root to every sink with the mode's derates, and ``make
flat-timing`` reads hold at FF with both levels' netlists and parasitics. Clock insertion and skew miss: the fixes
of R8 and R11 are in the plan and the flow, but the routed top does not yet meet them. Hold at FF in flat timing
misses by 8.9 ps in f32 and f16, the worst at a slice register's scan input (``slice[7].u_slice.low_word[63]``);
among the misses is one RAM input, ``slice[6].u_slice.u_ram.u_macro/wdata_in[24]``, by 0.75 ps, so r3 is not yet
met on top-L. Flat timing fails on that hold and on setup.
