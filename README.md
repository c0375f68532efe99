# Dornoch-DSK receive deskew station

The receive deskew and unstriping station of a 32-lane PCIe 5.0 switch station, in ASAP7 at a 1.0 GHz core
clock. It takes four PHY octets of 32-bit PIPE receive data, finds the 128b/130b block boundaries of every lane,
descrambles, removes the lane-to-lane skew of up to 16 ports (x2 to x16, with lane reversal) in 16 two-port deskew
RAMs, and delivers each port's bytes in port order on a 1,024-bit bus to the link layer. It is built as two
hardened levels: the partition `lane_octet` (four copies, one per octet) and the top `deskew_station`, which holds
the deskew RAMs, the shared deskew engine with its two context RAMs, the unstriping network, the APB registers and
the clock root. It is signed off in three modes: f32, f16 and scan_shift.

![Top level after placement](doc/figures/deskew_station_placed.png)

## Status

The partition `lane_octet` is signed off: its `signoff run` ends in SIGNOFF PASS on the octet-09 layout
(runs/octet-09-shift-hold-flow.rst, run on commit 16b34ca with the partition's pending rows removed). `make signoff`
from an empty build has run through, in two parts on the same build folder (runs/make-signoff-clean.rst): started at
commit 42427ad, stopped by hand in the top's repair sessions, and resumed at commit 7d76e23, whose flow files are
those of 42427ad; the top's `signoff run` was started by hand as soon as its GDS existed, to overlap the stage
reports. The partition came out with octet-09's figures and its `signoff run` ends in SIGNOFF PASS each time
(octet-10, octet-11).

The top `deskew_station` is not signed off. The layout that the committed flow builds, top-N (the committed grid),
ends in SIGNOFF FAIL: clocks fails on one leaf pin's clock slew (66.75 ps at TT, limit 60) and on core_pll port skew
(52.6 ps, limit 50), and slack, electrical and IR miss (setup -184.5 ps in f32 SS, hold -17.2 ps at FF, 224 slew
misses, drop 4.72% / 3.53%), each with its pending row; its figures are in runs/signoff.csv. The best layout so far
is top-L (runs/deskew_station_top_l.rst): top-G's routed database (flow at commit cf846fb) with the repair sessions
of commit b3d50e3 and the route of commit 2bbc918, on top-G's grid. Its complete `signoff run --record` (flow and
configuration at commit b14110b, figures in commit 11dde79) ends in SIGNOFF OPEN: 26 checks pass, among them
routing, LVS, DRC and clocks, and slack, electrical and IR miss. A second round of repair sessions with a fresh route
(top-M, runs/deskew_station_top_m.rst) took setup from -155.0 to -90.2 ps but routed one clock leaf net to 139 ps of
clock-pin slew, and the same full route after the first round gave top-N its clock miss, so the route after the
repair sessions has to keep the tree's wires. The hold sessions at FF were found to put delay cells on paths that
are critical at SS; with the late data derate at 2.0 while hold is repaired at FF (top-O,
runs/deskew_station_top_o.rst, commit 5abf914), f32 SS setup reads -4.6 ps after the hold sessions (top-N -178.9 ps)
and -12.8 ps after global route and repair (top-N -85.2 ps, TNS -0.03 ns against -7.50 ns). top-O has not been
routed through sign-off. Top figures below come from top-L unless the row says otherwise, with top-N's beside them.
The SRAMs have a typical-only timing view, so every timing figure that involves them is an estimate. RTL freeze is
declared at commit ef4f89e, the last change to `rtl/`; a later RTL change needs a reason from a report, a review or
a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | setup -155.0 ps in f32 SS (116 endpoints, 4.46 ns in all), one scan output 20.0 ps late; f16 setup met (+113.3 ps). Hold -10.0 ps at FF in every mode on 13 endpoints from a partition output into the slices; scan_shift hold met at SS (top-K: setup -1,008.2 ps, hold -323.9 ps; top-M: setup -90.2 ps, hold -33.9 ps). top-N: setup -184.5 ps in f32 SS (331 endpoints, 14.64 ns in all), hold -17.2 ps at FF from a scan input into `u_octet3`, scan_shift hold -8.5 ps at FF | top-L sign-off run; top-N sign-off run |
| Top routing | no marker, no short | none: routing, LVS and DRC pass (top-N the same) | top-L and top-N sign-off runs |
| Clock-pin slew at TT, top | at most 60 ps | 46.0 ps (top-M: 139.3 ps on one leaf net, a fail; top-N: 66.75 ps on one leaf pin, a fail) | top-L sign-off run (clocks pass); top-N sign-off run (clocks fail) |
| Port skew, top | 5% of the period | passes in every mode and corner: core_pll 48.2 ps at most (limit 50, f32 SS); scan_clk 105.9 ps (limit 500). top-N: core_pll 52.6 ps in f32 SS at the `ll_phase` register, a fail | top-L sign-off run; top-N sign-off run |
| Top power | reported only | 152.4 mW at TT, the RAMs at their Liberty power (top-N 152.4 mW) | top-L and top-N sign-off runs |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 701.0 ps, skew 180.7 ps; f16: 1,253.4 ps, skew 179.4 ps, from a deskew RAM's write clock (latest) to a partition synchronizer (earliest). top-N: 710 ps and 1,328 ps, skew 197 ps; pclk 212 ps, skew 40 ps | `make clock-insertion` on top-L and top-N |
| SLVT share | at most 25% | 7.3% partition, 3.0% top (top-N 2.9%) | `make slvt-share` on octet-09, top-L and top-N |
| Idle power against full load | at most 15% | station 4.0% on top-N (5.73 mW against 144.8 mW; partition 2.2%, top's own logic 6.9%); top-J 3.9% | `make idle-power` on top-N and octet-09, its last run resumed alone (runs/make-signoff-clean.rst); on top-J; not run on top-K, top-L or top-M |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-L 3.58% on VDD, 3.90% on VSS with the RAMs at their Liberty power, the nearest sign-off takes; 2.56% / 3.29% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them). top-N on the committed grid, final database: 4.72% / 3.53% and 2.07% / 2.19% | partition sign-off run (octet-09); top-L sign-off run and `make ram-drop` on top-L; top-N sign-off run and `make ram-drop` on top-N (runs/make-signoff-clean.rst) |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 70,966 placed (top-N 70,787) | top-L sign-off run; `make slvt-share` on top-N |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage (octet-09, top-L, top-N) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | sign-off mutants (octet-09, top-L, top-N); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on octet-09, top-L and top-N |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size, frozen at ef4f89e; the testbench, whose runs pass under
`signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode constraints
of both levels, which pass `signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-09). On top-L, 26
sign-off checks pass, among them structure, crossings, equivalence, gate simulation, placement, grid, power,
routing, LVS, DRC, sdc, constrained, exceptions, clocks (clock-pin slew and port skew) and levels (the GDS carries
the signed-off partition). The project's own checks each fail on a bad input (`make own-checks-selftest`,
doc/verification.rst); on top-L, flat timing agrees with sign-off's setup, scan shift and SLVT share pass, and
`ram-drop` and `clock-insertion` fail (above). On top-N, SLVT share, scan shift, the four-state reset check and
latency pass, and `ram-drop`, `clock-insertion` and utilization fail; flat timing reads setup -184.5 ps in f32 SS,
as sign-off does, and hold -8.5 ps at FF inside a slice's scan path. Idle power passes on top-N (4.0%) and passed on
top-J (3.9%); it was not run on top-K, top-L or top-M.

Open (each in signoff/pending with its figure):

- Top timing (top-L): setup -155.0 ps in f32 SS on 116 endpoints, the worst from a slice's write pointer to the read
  scheduler, and one scan output 20.0 ps late; hold -10.0 ps at FF in every mode on 13 endpoints from
  `u_octet1/lane_data` into the slices. top-N, from the committed flow: setup -184.5 ps on 331 endpoints, the worst
  into the context RAMs' read address and write data, and hold -17.2 ps at FF.
- The hold repair at FF put delay cells on paths that are critical at SS, since a hold session times setup at its
  own corner only: in top-N three delay cells added 288 ps at SS to a context RAM's write data. With the late data
  derate at 2.0 while hold is repaired at FF (commit 5abf914), top-O reads f32 SS setup -4.6 ps after the hold
  sessions and -12.8 ps after global route and repair, against top-N's -178.9 and -85.2 ps
  (runs/deskew_station_top_o.rst). top-O's detailed route ended at 0 markers, and its routed database reads -120.6
  ps before repair (top-N -166.5 ps) with 1,513 slew or capacitance misses (1,153); its worst path now starts 105 ps
  late on the tree. The repair sessions on the routed database, their route, the final stage and sign-off have not
  run on top-O.
- Top electrical (top-L): 211 slew misses at SS, the worst 0.81 ns, and one capacitance miss of 0.7 fF; top-N 224,
  the worst 0.65 ns at the PLL clock gate's scan enable. top-K's misses came from repair nets routed on the detoured
  guides of the sessions' incremental global routes (runs/deskew_station_top_k.rst); the route script's fresh global
  route of every net took setup from -1,008.2 to -155.0 ps and the slew misses from 578 to 211.
- Top clocks (top-N): the route after the repair sessions destroys and routes every signal wire, the tree's
  included. top-L's came out within the limits; top-N's left one leaf pin at 66.75 ps of clock-pin slew (limit 60)
  and core_pll port skew at 52.6 ps (limit 50), and top-M's second round one leaf net at 139.3 ps. The route has to
  keep the tree's wires, and the fix stage (a second round of the repair sessions, which took top-L's setup to -90.2
  ps in top-M) stays off in the committed flow (`TOP_FIX_SESSIONS` names its sessions) until it does.
- Top IR drop, with a `tool:` row in signoff/pending: the requirements take each 64x64 RAM at 3 mW and each 32x46
  RAM at 1.5 mW, but `signoff` adds its `macro_mw` to a RAM's Liberty power (3.40 and 5.51 mW on the workload) and
  refuses an adder below zero (tried again with signoff 1.6d on top-N's routed database: the power and ir checks
  stop at run time, although `signoff validate` passes the adders), so its drop check takes the RAMs above those
  figures (top-L: 3.58% / 3.90%). The own check `make ram-drop` stands in for that point and reads 2.56% / 3.29% on
  top-L. top-N, on the committed grid (M6 straps in between over the partitions, M6 and M7 over the RAMs), gives
  2.07% / 2.19% in `ram-drop` on its final database, worst at slice 5's RAM and at `u_octet0`'s VSS pin, and 4.72% /
  3.53% in sign-off's check, worst at the context RAMs (runs/make-signoff-clean.rst). Both still miss 2.0%.
- Flat core_clk insertion and skew miss the plan's 600 ps and 100 ps (see the table); utilization misses at the top
  (24.7% against 52%), set by the RAM row.
- `make signoff` ran through only in two parts on one build folder, stopped once by hand and resumed; by its stage
  times it needs about eleven hours in one go, more than one working session here.

## Documents

- `doc/specification.rst`: function, pipeline and latency, clocks and modes, resets, shared engine, physical plan
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: what chip integration provides and can rely on
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them
- `protocol/README.rst`: the Murphi models of the engine protocol
- `model/README.rst`: the reference model; `tests/cases/README.rst`: its generated vectors
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something

## Tools

The project needs the machine's OpenROAD, OpenSTA, Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Python 3, and the installed sign-off
command `signoff`, which is the project's sign-off. `make model` also needs Debian's `rumur`.

## Building

`build/` holds every result. Stages rerun when the content of their inputs changes.

| Target | What it does |
|---|---|
| `bash .ci/run` | the test command: reference-model self-check, `signoff run --only lock,design,bench` and then the coverage and mutant checks on both levels, the partition's flow through placement and the top's synthesis, the floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | `signoff run --only coverage,mutants` on both levels |
| `make octet-place`, `make top-place` | synthesis to detailed placement of each level |
| `make octet-views`, `make top-final` | each level to its routed database and GDS (the partition with its views for the top) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make own-checks` |
| `make early` | `signoff run --early` on both levels |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure |
| `make own-checks-selftest` | each own check on a bad input, passing only when the check fails |
| `make model` | the Murphi protocol models (outside CI) |
