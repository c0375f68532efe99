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

Not signed off. The full RTL, its specification, models and testbench are in, the partition is routed and has a
full sign-off run, and the top is placed with its clock tree and hold repair. The top is not yet routed. Figures
come from commit 2688499 and the runs named beside them; the SRAMs have a typical-only timing view, so every
timing figure that involves them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all lanes at 32 GT/s | at least 99.5% | 100.07% | bench `test=workload` |
| Latency, PIPE pins to `ll_`, last lane | at most 24 cycles | 14.87 cycles | bench `test=workload` |
| Setup, partition, every mode and corner | met | +124.8 ps (f32 SS) | partition sign-off run, runs/octet-07-signoff.rst |
| Hold, partition, every mode and corner | met | f32 and f16 +4.4 ps; scan_shift FF -3.2 ps | partition sign-off run, runs/octet-07-signoff.rst |
| Setup and hold, top | met | -4.8 ps setup after the tree; hold +7.5 ps at FF after repair (placement estimates) | runs/deskew_station_clock_tree.rst |
| core_clk insertion inside the partition | 250 ps, 40 ps spread | 192 ps mean at SS, skew 35 ps | partition sign-off run |
| pclk insertion and skew from the partition pin | 350 ps, 80 ps | 186 ps mean at SS | partition sign-off run |
| core_clk insertion and skew, flat | 600 / 715 ps, 100 ps | top registers 539 ps mean at SS, partition registers 490 to 536 ps (placement estimates, no flat check yet) | runs/deskew_station_clock_tree.rst |
| SLVT share | at most 25% | 4.8% partition, 3.8% top (placed) | `make slvt-share` |
| Idle power against full load | at most 15% | not measured | |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.14% at 13.4 mW of workload power; top not measured | partition sign-off run |
| Top global-route overflow | none | 7 tracks in the placement's five-round check (from 103,768) | runs/deskew_station_clock_tree.rst |
| Partition cells | plan 27,000 | 34,975 synthesized, 38,614 placed | partition sign-off run |
| Top's own cells | plan 19,000 (limit 1.5 x 38,000) | 61,829 placed after the tree, before hold repair | runs/deskew_station_clock_tree.rst |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches (partition), 100% and 99.5% (top) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 | `make mutants` on commit 8316b97; survivors in doc/verification.rst |

Closed: specification, interface and review table; the Murphi models of the engine protocol (both pass); the
reference model and its vectors; the whole RTL at full size; the testbench, whose 12 runs pass under
`signoff run --only lock,design,bench` on both levels; three-mode constraints of both levels, which pass
`signoff run --early`; both levels placed on their floorplans. The partition's sign-off run passes every check
but shift-mode hold at FF, mutants (since passed with the new bench tests) and the record (SIGNOFF FAIL only because the pending rows of the problems that
the rebuild cleared were still listed).

Open:

- Partition: -3.2 ps of shift hold at FF from `scan_in[10]`. The flow had not timed shift paths behind the clock
  gates (the kit's gate views pass no edge with the test enable held at 1); the repairs now read them as sign-off
  does, and the ECO stage checks the routed database one mode and corner a session. It found the miss (-4.9 ps)
  and added 34 hold buffers, but its incremental route stopped on a connectivity break of an untouched port net.
- The top's global and detailed routing, GDS and sign-off; flat timing and skew across the levels; idle power;
  `make signoff` exists but has not been run through to the top's GDS.
- RTL freeze is not declared.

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
| `make model` | the Murphi protocol models (outside CI) |
