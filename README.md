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
(runs/octet-09-shift-hold-flow.rst, run on commit 16b34ca with the partition's pending rows removed, figures in
runs/signoff.csv). The top `deskew_station` is not signed off. Its layout is top-J (runs/deskew_station_top_j.rst):
the ECO stage of commit 0497b85 and the route and spot stages of commit da9168b on the routed database of top-G
(flow at commit cf846fb), with the signed-off partition's views and GDS. A complete `signoff run --record` of top-J
in every mode (commit 79d4f99 holds its figures) ends in SIGNOFF OPEN with 26 checks passing: routing, LVS and DRC
now pass at the top, and IR drop, slack and electrical stay open in signoff/pending. top-J's timing and slew are
worse than top-I's (runs/deskew_station_top_i.rst), for a cause the run record names. Top figures below come from
the top-J run unless the row says otherwise. The SRAMs have a typical-only timing view, so every timing figure
that involves them is an estimate. RTL freeze is declared at commit ef4f89e, the last change to `rtl/`; a later RTL
change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload`, `make latency` |
| Setup, partition, every mode and corner | met | +124.4 ps (f32 SS) | partition sign-off run (octet-09) |
| Hold, partition, every mode and corner | met | +5.0 ps (scan_shift FF); f32 and f16 +10.9 ps (FF) | partition sign-off run (octet-09) |
| Setup and hold, top, every mode and corner | met | setup -1,685.3 ps (f32 SS, 1,647 endpoints) and -715.3 ps (f16 SS), through a repair buffer's 138 fF net and the ECO's weak repeaters; output setup -189.3 ps to `scan_out[42]`. Hold met in f32 and f16 at every corner, -55.2 ps in scan_shift FF on APB inputs (top-I: setup -303.1 ps, hold -6.0 ps) | top-J sign-off run; `make flat-timing` reads the same setup |
| Top routing | no marker, no short | none: routing, LVS and DRC pass (top-I: 19 rule items, 8 shorts, 2 DRC items at one spot) | top-J sign-off run |
| Clock-pin slew at TT, top | at most 60 ps | 35.5 ps | top-J sign-off run (clocks pass) |
| Port skew, top | 5% of the period | passes in every mode and corner, 45.1 ps at most | top-J sign-off run |
| Top power | reported only | 203.8 mW at TT | top-J sign-off run |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 38 ps | partition sign-off run (octet-09) |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 187 ps mean at SS | partition sign-off run (octet-09) |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | f32: 707.9 ps, skew 190.0 ps; f16: 1,264.1 ps, skew 196.7 ps, the latest sink a context RAM clock pin, the earliest a partition synchronizer (top-I 713.6 ps and 193.4 ps) | `make clock-insertion` on top-J |
| SLVT share | at most 25% | 7.3% partition, 3.8% top | `make slvt-share` on octet-09 and top-J |
| Idle power against full load | at most 15% | station 3.9% (5.733 mW against 145.6 mW); partition 2.2%, top's own logic 6.8% | `make idle-power` on top-J and octet-09 |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14%; top-J 5.11% on VDD, 5.56% on VSS at the deskew RAMs (top-G 13.2% / 19.3%) | partition sign-off run (octet-09); top-J sign-off run |
| Top global-route overflow | none | none (0 of 5.77 million tracks) | runs/deskew_station_route.rst |
| Utilization at the floorplan | 58% partition, 52% top | 58.0% partition; top 24.7% of its core, since the RAM row sets its height | `make utilization` |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,648 placed | partition sign-off run (octet-09) |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 59,537 synthesized, 71,236 placed | top-J sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage (octet-09, top-J) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | sign-off mutants (octet-09, top-J); survivors in doc/verification.rst |
| Scan shift through every chain | no mismatch | 164 chains, 0 mismatched bits | `make scan-shift-sim` on octet-09 and top-J |
| Control outputs after reset, four-state | none unknown | 0 of 9,850 samples | `make reset-xcheck` |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size, frozen at ef4f89e; the testbench, whose runs pass
under `signoff run --only lock,design,bench` on both levels; coverage and mutants on both levels; three-mode
constraints of both levels, which pass `signoff run --early`; the partition, signed off (SIGNOFF PASS, octet-09).
On top-J, 26 sign-off checks pass, among them structure, crossings, equivalence, gate simulation, placement, grid,
routing, LVS, DRC, power, sdc, constrained, exceptions, clocks (clock-pin slew and port skew) and levels (the GDS
carries the signed-off partition). The project's own checks each fail on a bad input (`make own-checks-selftest`,
doc/verification.rst); on top-J, flat timing agrees with sign-off's setup, idle power, scan shift and SLVT share
pass.

Open (each in signoff/pending with its figure):

- Top timing: setup -1,685.3 ps in f32 SS (1,647 endpoints) and -715.3 ps in f16 SS; output setup -189.3 ps to
  `scan_out[42]`; hold -55.2 ps in scan_shift FF on APB inputs. The worst path runs through a repair buffer whose
  routed net carries 138 fF to seven pins within 101 um.
- Top electrical: 942 slew misses at SS, the worst 2.49 ns behind that buffer, and 10 capacitance misses, mostly on
  the ECO's own `BUFx2` repeaters, which its repair sessions sized on wire-load models for nets without wires.
  Next: give those sessions placement or global-route estimates before `repair_design`, and drop the 150 um
  wire limit until then (runs/deskew_station_top_j.rst). top-I, without the limit and the margins, read -303.1 ps
  and 230 slew misses on the same database.
- Top IR drop: 5.11% / 5.56% against 2.0% (top-G 13.2% / 19.3%). Three grid measures reached 4.7% in trials
  (runs/deskew_station_ir.rst); the denser M7 takes a top built again from its grid stage, and the RAM row needs a
  denser M6 and M7.
- Flat core_clk insertion and skew miss the plan's 600 ps and 100 ps (see the table); utilization misses at the
  top (24.7% against 52%), set by the RAM row.
- `make signoff` has not been run through from a clean checkout; the runs above were made stage by stage. The
  committed constraints and placement script (root-ready crossing, tie cells by group at placement) are newer than
  top-G's stages, so `make top-final` rebuilds the top from its floorplan, which has not run.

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
