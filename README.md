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

The top `deskew_station` is not signed off. Its latest sign-off record is top-O's
(runs/deskew_station_top_o.rst): top-N's placement and tree, the hold sessions with the late data derate at 2.0
while hold is repaired at FF (commit 5abf914), and the repair sessions and their route of commit b16f2c5, which keep
no incremental global route open and leave the clock nets that no session touched wired for the router (1,104 of
1,195 came out unchanged). It was built stage by stage in a scratch folder with the committed stage scripts, not by
one `make signoff`. Its complete `signoff run --record` (layout from the flow of commit b16f2c5, figures in
runs/signoff.csv) ends in SIGNOFF OPEN: 25 checks pass, among them routing, LVS and DRC, and clock-pin slew passes
(48.0 ps, limit 60); core_pll port skew (67.7 ps at the `ll_phase` register, limit 50), setup -171.9 ps in f32 SS
(312 endpoints, 18.03 ns in all), hold -21.1 ps at FF from `u_octet1/lane_data[16]` into slice 8, 206 slew misses at
SS and drop 4.72% / 3.53% miss, each with its pending row. top-N, the make signoff run of the earlier flow
(runs/make-signoff-clean.rst), ended in SIGNOFF FAIL with setup -184.5 ps, hold -17.2 ps, 224 slew misses and a
clocks fail. The best setup so far is still top-L's (runs/deskew_station_top_l.rst: top-G's routed database with the
repair sessions of commit b3d50e3 and the route of commit 2bbc918, SIGNOFF OPEN with setup -155.0 ps, hold -10.0 ps,
211 slew misses); a second round of repair sessions on it (top-M) took setup to -90.2 ps but routed one clock leaf
net to 139 ps of clock-pin slew. On top-O the repair sessions reach +20.2 ps of f32 SS setup on their estimates, and
the route after them, which routed every signal net again, gives -171.9 ps.

Since top-O's record the typical-corner repair session balances core_pll's one port register between its f32 and
f16 means, which lie 115 ps apart at SS, so that no arrival of `ll_phase` could meet the 50 ps limit in both (commit
9a793a3, runs/deskew_station_top_p.rst); this has run in sessions only. A route after the sessions that keeps every
untouched wire, so that the sessions' repairs meet the wires that they were sized for, did not finish on top-P: three
attempts stopped in the detailed route's third pass on DRT-1231 at a slice register's scan pin, about 65 minutes
each. It stays as an option (`TOP_ROUTE_KEEP=all`), and the route stage's default is top-O's again. top-P has no
final database and no sign-off run.

Top figures below come from top-L unless the row says otherwise, with top-O's and top-N's beside them. The
SRAMs have a typical-only timing view, so every timing figure that involves them is an estimate. RTL freeze is
declared at commit ef4f89e, the last change to `rtl/`; a later RTL change needs a reason from a report, a review or
a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | setup -155.0 ps in f32 SS (116 endpoints, 4.46 ns in all), one scan output 20.0 ps late; f16 setup met (+113.3 ps). Hold -10.0 ps at FF in every mode on 13 endpoints from a partition output into the slices; scan_shift hold met at SS (top-K: setup -1,008.2 ps, hold -323.9 ps; top-M: setup -90.2 ps, hold -33.9 ps). top-N: setup -184.5 ps in f32 SS (331 endpoints, 14.64 ns in all), hold -17.2 ps at FF from a scan input into `u_octet3`, scan_shift hold -8.5 ps at FF. top-O: setup -171.9 ps in f32 SS (312 endpoints, 18.03 ns in all), f16 setup +128.3 ps; hold -21.1 ps at FF in every mode from `u_octet1/lane_data[16]` into slice 8 (23 endpoints in f32), met at SS | top-L sign-off run; top-N and top-O sign-off runs |
| Top routing | no marker, no short | none: routing, LVS and DRC pass (top-N and top-O the same) | top-L, top-N and top-O sign-off runs |
| Clock-pin slew at TT, top | at most 60 ps | 46.0 ps (top-M: 139.3 ps on one leaf net, a fail; top-N: 66.75 ps on one leaf pin, a fail; top-O: 48.0 ps) | top-L sign-off run (clocks pass); top-N sign-off run (clocks fail); top-O sign-off run (slew passes) |
| Port skew, top | 5% of the period | passes in every mode and corner: core_pll 48.2 ps at most (limit 50, f32 SS); scan_clk 105.9 ps (limit 500). top-N: core_pll 52.6 ps in f32 SS at the `ll_phase` register, a fail; top-O: 67.7 ps at the same register, clocked early on a buffer of its own, a fail | top-L sign-off run; top-N and top-O sign-off runs |
| Top power | reported only | 152.4 mW at TT, the RAMs at their Liberty power (top-N and top-O 152.4 mW) | top-L, top-N and top-O sign-off runs |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 701.0 ps, skew 180.7 ps; f16: 1,253.4 ps, skew 179.4 ps, from a deskew RAM's write clock (latest) to a partition synchronizer (earliest). top-N: 710 ps and 1,328 ps, skew 197 ps; top-O: 727.8 ps and 1,261.6 ps, skew 187.8 and 193.5 ps; pclk 212 ps, skew 40 ps | `make clock-insertion` on top-L, top-N and top-O |
| SLVT share | at most 25% | 7.3% partition, 3.0% top (top-N and top-O 2.9%) | `make slvt-share` on octet-09, top-L, top-N and top-O |
| Idle power against full load | at most 15% | station 4.0% on top-N (5.73 mW against 144.8 mW; partition 2.2%, top's own logic 6.9%); top-J 3.9% | `make idle-power` on top-N and octet-09, its last run resumed alone (runs/make-signoff-clean.rst); on top-J; not run on top-K, top-L or top-M |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-L 3.58% on VDD, 3.90% on VSS with the RAMs at their Liberty power, the nearest sign-off takes; 2.56% / 3.29% with the RAMs at the requirements' 3 and 1.5 mW (`make ram-drop`, which stands in since sign-off cannot take them). top-N and top-O on the committed grid, final database: 4.72% / 3.53% and 2.07% / 2.19% | partition sign-off run (octet-09); top-L sign-off run and `make ram-drop` on top-L; top-N sign-off run and `make ram-drop` on top-N (runs/make-signoff-clean.rst) and top-O |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 70,966 placed (top-N 70,787, top-O 70,734) | top-L sign-off run; `make slvt-share` on top-N and top-O |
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
top-J (3.9%); it was not run on top-K, top-L, top-M or top-O. On top-O, 25 sign-off checks pass, the same as on
top-L less clocks (port skew), and SLVT share passes (2.9%); `clock-insertion`, `ram-drop` and utilization fail
(above); flat timing reads setup -171.9 ps in f32 SS, as sign-off does, and hold -17.6 ps at FF inside a slice's
scan path; clock slew passes, with no clock-slew limit in the SDC; scan shift (164 chains, 0 mismatched bits) and
the four-state reset check pass.

Open (each in signoff/pending with its figure):

- Top timing (top-O): setup -171.9 ps in f32 SS on 312 endpoints, the worst inside the engine
  from `apb_word0[11]` to `restart_flag[2]`, and hold -21.1 ps at FF in every mode from `u_octet1/lane_data[16]`
  into slice 8. The repair sessions reach +20.2 ps on their estimates, and the route after them routes every
  signal net again, so the sessions' repairs meet other wires: on the worst path a register output and one gate
  drive 36 and 26 fF with 354 and 381 ps of slew. The path loses about 34 ps to the clock, 16 ps of it skew
  (runs/deskew_station_top_o.rst). A route that keeps the untouched signal wires as well stopped three times on
  DRT-1231 at slice scan pins in its third pass (top-P, runs/deskew_station_top_p.rst); next, route every
  scan-chain net afresh in that mode, or run the fix stage's second round of sessions after the route, which took
  top-L from -155.0 to -90.2 ps in top-M. top-L: -155.0 ps on 116 endpoints and hold -10.0 ps; top-N: -184.5 ps on
  331 endpoints and hold -17.2 ps.
- The hold repair at FF no longer puts delay cells on paths that are critical at SS: with the late data derate at
  2.0 while hold is repaired at FF (commit 5abf914), top-O read f32 SS setup -4.6 ps after the hold sessions and
  -12.8 ps after global route and repair, against top-N's -178.9 and -85.2 ps. The gain shrank to 46 ps once
  routed, and to 12.6 ps at sign-off.
- Top electrical (top-O): 206 slew misses at SS, the worst 0.67 ns at `place9370/A` (a buffer on a partition
  output), no capacitance miss; top-L 211, top-N 224. The sessions repair slew on the wires that they read, and the
  route after them routes those nets again.
- Top clocks (top-O): clock-pin slew now passes (48.0 ps at TT, limit 60; top-N 66.75 ps), with the untouched
  clock nets left wired through the route. core_pll port skew fails at 67.7 ps (limit 50) at the `ll_phase`
  register, which the typical-corner session moves beside its port on a clock buffer of its own fed from a leaf of
  the root, 67.7 ps before the port registers' mean. In f32 that mean is the datapath's (594.7 ps at SS), in f16
  the twelve root registers' (479.7 ps), so no arrival met both. The typical-corner session now feeds the
  register's buffer from the root registers' tree root and delays that tree (commit 9a793a3): on top-O's routed
  database, in the session only, f32 44.5 to 22.8 ps and f16 39.2 to 9.7 ps at TT. It has not been through a
  sign-off run. The fix stage stays off in the committed flow (`TOP_FIX_SESSIONS` names its sessions).
- Top IR drop, with a `tool:` row in signoff/pending: the requirements take each 64x64 RAM at 3 mW and each 32x46
  RAM at 1.5 mW, but `signoff` adds its `macro_mw` to a RAM's Liberty power (3.40 and 5.51 mW on the workload) and
  refuses an adder below zero (tried again with signoff 1.6d on top-N's routed database and twice on top-O's
  final database, the last at commit 9a793a3 after 744 s: the ir check stops at run time, although `signoff validate` passes the adders), so its drop check takes
  the RAMs above those figures (top-L: 3.58% / 3.90%). The own check `make ram-drop` stands in for that point and
  reads 2.56% / 3.29% on top-L. top-N, on the committed grid (M6 straps in between over the partitions, M6 and M7
  over the RAMs), gives 2.07% / 2.19% in `ram-drop` on its final database, worst at slice 5's RAM and at
  `u_octet0`'s VSS pin, and 4.72% / 3.53% in sign-off's check, worst at the context RAMs
  (runs/make-signoff-clean.rst); top-O reads the same. Both still miss 2.0%.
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
