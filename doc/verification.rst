Verification
============

Both levels are verified by one self-checking testbench, ``deskew_station_tb``, written from the specification and
the interface description. It drives the station's ports, models each lane's transmitter and the receiver that the
specification describes, and checks every port's bytes on ``ll_`` against the lanes' streams. Its twelve runs are
listed in the design files of both levels. The partition is verified through the top, where ``lane_octet`` stands
four times.

Mutants
-------

The coverage and mutant checks of ``signoff`` run the bench on the RTL of each level. Each mutant draw holds 30
mutants over all modules and 20 in control logic, and the bench runs on every one of them. ``make mutants`` runs
both checks on both levels, which takes about 18 minutes at four threads, and CI runs it after the bench.

================== ============= ============= ============= ==============
Level              All caught    Control       Lines         Branches
================== ============= ============= ============= ==============
``lane_octet``     26 of 30      19 of 20      223 of 223    116 of 117
``deskew_station`` 26 of 30      17 of 20      906 of 906    440 of 442
================== ============= ============= ============= ==============

The branches not reached are the scan side of the clock muxes, since ``scan_mode`` is low in every run, and one
arm of ``engine_merge.sv`` line 128 (an event slot of an active port whose state is still idle).

Ten of the partition's mutants survived the bench before the first four tests below were added, and they catch five
of them. The ``resets`` test was added for a later draw, in which the pclk side's reset held off survived at both
levels. It catches that mutant in the top's draw and, on a copy of the RTL with it applied, at the partition, where
the draw has not been run again. The tests were written from the specification.

=============== ================================================================ ===================================
Run             Stimulus                                                         Expected
=============== ================================================================ ===================================
``bifurcation`` one EIEOS every 16 blocks, heads moved by 9 bits in each of 8    every lane locked by the fifth EIEOS
                passes
``f16``         1,200 EIEOS at 16 GT/s, each with one bit of its head flipped    no lane locks
``bifurcation`` one errored block on each lane of every configuration in turn,   the lane loses lock, the port
                each followed by EIEOS and TS1 training on the port's lanes      restarts with one error counted and
                                                                                 acquires again, and every byte
                                                                                 delivered has the enable of its
                                                                                 block
``idle``        six trainings with one word in four withheld on every lane at    no framing error counted, every
                once                                                             port deskewed
``resets``      octet 0's lanes send a training while its pclk reset is held,    no lane of octet 0 locks
                and later a noise word and the first 96 bits of an EIEOS during
                a second reset, the rest after the release, at three pclk0
                phases
=============== ================================================================ ===================================

The lock count at 16-block spacing follows from the aligner's group schedule. 16 blocks are 2,080 bits, which is 65
search steps, so every head keeps its bit offset and the compared group moves on by one for each EIEOS. Four EIEOS
then cover the four groups, and one more allows for a first head that falls in bits that a new search skips.

The scoreboard holds every byte that leaves with its enable high to the byte that the transmitter sent, at its
place among the port's lanes, counted from the port's last acquisition, and a byte must have its enable low exactly
when it comes from a block with a framing error. The runs below each failed on the design before the change that
they check, and pass after it.

=============== ================================================================ ===================================
Run             Stimulus                                                         Expected
=============== ================================================================ ===================================
``skew``        x2 port 0 with the transmitter 6% slow; lane 0 held for 64 to    the port either stays locked with
                72 pclk cycles and then catching up, on a freshly trained port   its error count unchanged or
                for each stall, swept twice with pclk0 moved by 0.5 ns           restarts once, and no wrong byte
                                                                                 leaves with its enable high
``errors``      x4 port 0, three links: a SKP with a bad sync header on lane 1,  the lane unlocked, nothing
                the SDS of a training on lane 3, a TS1 among data blocks on      delivered until the port acquires
                lane 2, the errored lane the latest, each followed 48 blocks     once at the training's SDS, one
                later by a recovery training                                     error counted, no wrong byte with
                                                                                 its enable high
``registers``   x8 port 4 streaming; PORT_CFG[4] written 5h, Dh, 5h, 3h, 5h in   no row in a new setting before the
                turn, 24 writes, with apb_clk moved 0.33 ns against core_pll     port acquires again under it
                before each
``registers``   x8 port 8 on a clean link with SKPs 24 to 40 blocks apart and    error count unchanged, the port
                lags of 0 to 8 cycles: PORT_CFG[8] narrowed to x4 and widened    acquires at the first or second
                to x8 again, the writes placed at chosen cycles against a SKP;   SKP after the write and stays
                x4 port 10 disabled and port 8 widened over its lanes; 140       locked, no wrong byte with its
                drawn pairs from 60 cycles before to 30 after a SKP              enable high
``ppm``         every pclk 300 ppm fast, x16 port 8: 40,000 cycles of data       every lane locked after the 11th
                blocks, then 11 rounds of an EIEOS and 32 TS1 (TS2 in the        EIEOS and four SKPs later, one
                last), SDS and data with a SKP every 100 blocks                  acquisition, no error counted
=============== ================================================================ ===================================

Survivors
~~~~~~~~~

The mutants below survived the draws of octet-12's sign-off run (partition, at commit 162fb41) and of the top's
coverage and mutant run at commit 6532840. The top's draws of top-V's sign-off run (commit bd29690) and of the
mutant check at commit d18ea35 left the same seven. They are equivalent at the ports, or can be seen only through timing, power or chance.

============== ========================== ====================================== =======================================
Level          Place                      Change                                 Reason
============== ========================== ====================================== =======================================
partition      ``lane_fifo.sv:50``        ``second_word`` resets to 1            The first word after a pclk reset is
                                                                                 dropped and the search restarts at the
                                                                                 first pop. Both happen before the lane
                                                                                 has block lock, where a lost word only
                                                                                 adds to the skew ahead of the first
                                                                                 head.
partition      ``clock_mux.sv:8``         core_clk inverted in the partition's   The partition's core domain runs on the
                                          scan mux                               falling edge. Without delays its lane
                                                                                 words reach the top half a cycle
                                                                                 earlier (latency 14.39 against 14.87
                                                                                 cycles). Timing and equivalence checks
                                                                                 see it.
partition      ``clock_gate.sv:8``        pclk gate enable held high             The pclk branch is never gated. It
                                                                                 closes only while every lane is idle
                                                                                 and every FIFO is empty, and its flops
                                                                                 then hold a state that further clocks
                                                                                 do not change, so only idle power
                                                                                 shows it.
partition      ``block_aligner.sv:54``    ``fill`` restarts at 2                 A new search compares two steps early,
                                                                                 inside the block that lost the lock or
                                                                                 at words whose position after a reset
                                                                                 the ports do not fix. The
                                                                                 specification skips only the first 31
                                                                                 bits of a search and leaves the rest
                                                                                 free.
top            ``lane_output.sv:42``      seed loaded on every EIEOS code, with  Loads in cycles without a word are
                                          or without a word                      harmless except at an ordered-set
                                                                                 header that waits for its first symbol
                                                                                 while stale buffer bits read 00h. A
                                                                                 test reaches that only by chance.
top            ``lane_fifo.sv:50``        ``gap`` kept through a pclk reset      The flag marks at most the first entry
                                                                                 after the reset, whose pop restarts a
                                                                                 search that has not locked.
top            ``port_lanes.sv:58``       x16 lane group inverted for port 4     Port 4 is never active at x16, so
                                                                                 ``port_active`` masks the result.
                                                                                 Equivalent; its proof finished in one
                                                                                 run of the draw and not in another.
top            ``clock_root.sv:100``      ``div_select`` ignores ``pll_select``  The interlock matters only when the
                                                                                 divided side's request is set while
                                                                                 the core_pll gate is still open, after
                                                                                 a core reset at 16 GT/s or a pulse on
                                                                                 ``ctl_rate_f16`` shorter than its
                                                                                 synchronizers. Both gates then pass
                                                                                 one core_pll cycle together while the
                                                                                 core is in reset or every port is
                                                                                 down, which no port shows without
                                                                                 delays.
top            ``deskew_slice.sv:70``     assembly stage kept when lock is lost  A lane that loses lock restarts its
                                                                                 port, which delivers again only from a
                                                                                 marker, and the marker clears the
                                                                                 stage. Equivalent.
top            ``context_init.sv:10``     bit 2 of the init entry inverted       The sequencer writes the same 32
                                                                                 entries in another order within the
                                                                                 same 32 cycles. Equivalent.
top            ``block_gearbox.sv:152``   the search backlog count not cleared   After a search restart the count stays
                                          by a reset or a restart                at its limit while the FIFO still
                                                                                 holds an entry, so the search restarts
                                                                                 again at the next pop and drops one
                                                                                 more entry. At +300 ppm the lanes
                                                                                 still lock within the 11 EIEOS of the
                                                                                 ``ppm`` run, so only the time to lock
                                                                                 can show it.
============== ========================== ====================================== =======================================

Known weaknesses
----------------

Whether an errored block's bytes reach ``ll_`` depends on the skew, since the port stops reading when the lane's
lock ends, so the place of a lane's enable-low bytes in its port is checked only for the lanes whose errored bytes
arrive (22 to 31 of 32 lanes per configuration in ``test=bifurcation`` with seed 1). A lane that is sent a
different block on purpose (the ``markers`` run's faults) is not checked for position. The overrun check depends
on the clock phases, and seed 1 hits four stalls over the two sweeps. The PORT_CFG check covers one x8 port in the
lower half, and it accepts rows of the old setting for 30 cycles after the write. The widening runs fail before the
mend of commit 0227dce only at the placed offsets (narrowing at +1, widening at -2 or -3 cycles from a SKP), which
depend on the APB crossing's and the pipeline's delays. A change of those delays can leave the placed pairs passing
on a faulty engine. The directed pair that narrows 4 cycles after a SKP and widens in the cycle of a SKP passes on
the faulty engine too, since every event has been taken before the narrowing lands. The drawn pairs hit the fault
once in eight seeds.

The ``skew`` section of a late event behind a restart slot fails with ``+seed=2``, ``+seed=7`` and ``+seed=8`` (lag
160, late 32): port 11 pairs lane 22's first SKP with lane 23's SKP nine blocks later and delivers two wrong rows
before its timer restarts it. The section replaces lane 23's first SKP with a TS1 of 130 bits, while lane 22 sends
a SKP whose length the lane model draws between 66 and 194 bits, so lane 23 runs between 32 bits ahead of lane 22
and 96 bits behind it instead of exactly ``late`` bits behind. With lane 23 ahead, its second SKP reports 36 cycles
after lane 22's first, inside the 40-cycle timer, and the engine completes the set as the specification says, since
SKPs nine blocks apart break its rule that runs of one marker type lie further apart than the timer and the delay.
The fault is the stimulus's. Giving both lanes SKPs of 16 symbols made the section pass with seeds 1 to 10 and
still fail with a timer that never expires, but that change is not yet in the bench.

The section of ``test=idle`` that withholds one word in 16 on each lane independently fails with ``+seed=3`` and
``+seed=5``, because independent gaps let the lanes drift apart without bound. Sign-off runs the default seed 1,
where it passes, so the result of that section depends on the seed. The gap test added for the mutant draw
withholds words on every lane at once and does not share the weakness.

Own checks
----------

Ten scripts cover the targets of the requirements that ``signoff`` does not measure, or, for ``ram-drop``, one that
it cannot take as the requirements state it. ``make own-checks`` runs them
on the final layouts, and ``OCTET_ODB``, ``TOP_ODB``, ``OCTET_SIGNOFF``, ``TOP_SIGNOFF`` and ``CHECK_OUT`` on make's
command line point them at other layouts and another output folder. Each check prints one line
``CHECK name PASS|FAIL figure limit``, and a check that cannot run fails. Timing is read from sign-off's netlist and
extracted parasitics only where that sign-off run was made on the database given. Otherwise the database's own
netlist is timed with parasitics estimated from its placement, and the check prints its figures and fails. The flat
views repeat each partition's crossing exceptions (no hold check from its asynchronous inputs, and one period
without clock latency between pclk and core_clk), because the partition's SDC sets them on its own ports.

``make own-checks-selftest`` runs every check on an input that must fail it, and passes only if the check fails
with the expected line. The inputs are made at run time by ``scripts/bad_inputs.py`` from the partition's sign-off
run and from the cases in ``tests/cases/own_checks``. The self-test takes about 6 minutes at two threads, and its 11
cases passed on the partition's final layout; the case of ``ram-drop``, which needs the top, passed on top-K's.

==================== ==================================== ====================================== ================================
Check                Target                               Bad input in the self-test             Last result
==================== ==================================== ====================================== ================================
``slvt-share``       SLVT at most 25% of the cells        partition netlist with every cell      PASS, 7.3% in the partition and
                                                          swapped to SLVT (100.0%), and the      3.0% at the top
                                                          partition database cut to a third
                                                          (cannot run)
``clock-insertion``  core_clk insertion at most 600 ps in partition parasitics with every        FAIL, core_clk 701.0 ps in f32 and
                     f32 and 715 ps in f16, skew 100 ps;  resistance and capacitance five times  1,253.4 ps in f16, skew 180.7 ps;
                     pclk insertion from the partition    larger (pclk insertion 410.7 ps, skew  pclk 212.4 ps, skew 40.1 ps
                     pin 350 ps, skew 80 ps               125.4 ps)
``flat-timing``      setup and hold slack not negative    the same parasitics (f32 setup WNS     FAIL, setup -155.0 ps (f32 SS),
                     across both levels, in every mode    -1,354.8 ps)                           hold -8.9 ps (f32 and f16 FF)
                     and corner
``utilization``      floorplan within 5 points of 58% in  partition floorplan with every second  FAIL, partition 58.0%, top 24.7%
                     the partition and 52% at the top     cell removed (29.0%)                   (-27.3 points)
``latency``          at most 24 core cycles from the PIPE passing bench report of the current    PASS, 14.87 cycles
                     pins to ``ll_``                      sources at 26.5 cycles
``idle-power``       idle standard-cell power at most 15% power reports whose idle window is     PASS, 3.9% for the station
                     of full load, from the same workload 35.0% of full load                     (5.733 mW against 145.6 mW)
``scan-shift-sim``   every chain shifts without a         one flop's scan input tied low (2      PASS, 24 partition chains and
                     mismatch                             tracing problems), and another run     140 flat top chains
                                                          with its scan enable held low (109
                                                          mismatched bits)
``reset-xcheck``     no control output unknown after      RTL copy in which the reset leaves     PASS, 0 of 9,850 samples unknown
                     reset                                ``segment_port`` unknown
``clock-slew``       clock-path slew within the SDC's     partition SDC with a 10 ps limit (39.5 PASS with nothing judged, since
                     ``set_max_transition -clock_path``   ps measured)                           no SDC sets a limit
``ram-drop``         static drop at the top at most 2.0%  a power report without cells (cannot   FAIL, 2.56% on VDD and 3.29% on
                     per rail with each RAM at the        run)                                   VSS, at the partitions' supply
                     requirements' 3 or 1.5 mW                                                   pins
==================== ==================================== ====================================== ================================

The last results are of the partition's final layout (octet-09, ``lane_octet`` ``6_final.odb``) and of the routed
top, top-L (``deskew_station`` ``6_final.odb``, runs/deskew_station_top_l.rst), each with its sign-off extraction, for
slvt-share, clock-insertion, flat-timing, scan-shift-sim and ram-drop (the last with the power report of top-L's
sign-off run). idle-power is top-J's and was not run on top-K; latency, reset-xcheck and utilization read
the bench reports, the RTL and the floorplans, which top-J to top-L did not change, and were not run again;
clock-slew last ran on top-H. ``ram-drop`` stands in for sign-off's drop check on one point only: sign-off adds its
``macro_mw`` to a RAM's Liberty power and takes no adder below zero, so it cannot take the RAMs at the requirements'
figures, which lie below that power. The check takes the cells' power from sign-off's power report, each partition at
its own sign-off run's power, the feed points of ``bump_sources.py`` and the layers' resistance as sign-off's drop
analysis sets it, and runs OpenROAD's ``analyze_power_grid`` on each rail. The top's utilization miss
follows from the datapath band over the RAM row, whose height the floorplan section of the specification derives.
