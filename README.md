# Release unit

The release unit is the gap-tolerant market-data release block of a
feed-handler NIC. It takes two streams of parsed 128-bit records from the feed
parser, tracks 32 multicast channels, checks each instrument's sequence in
one of four hazard banks, holds the records of an instrument that has seen a
gap until a snapshot or gap-fill arrives, and hands the records to the host
DMA as one 256-bit stream. It is built in ASAP7 at 1.125 GHz (889 ps at SS),
with two hardened partitions (`hazard_bank`, placed four times, and `merger`)
under the top `release_unit`, and 28 SRAMs.

![Routed top with its four banks and the merger](runs/release_unit_final.png)

The design is **not signed off**, in either revision, and release 1.0 has
not been made. The last sign-off runs are those of run 020 (the table
below). Run 021 (commits up to the one that carries this README) took both
partitions to their outline goals, made the RTL changes that run 020's
reports called for, routed the bank clean and the merger and the top for two
iterations each, and built the statistics-record ECO: its specification,
tests, RTL patch and database script. Sign-off was not run on run 021's
databases (see Status).

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 020 ran the RTL of commit 831e747 at
every level, with the flow of commit 118b4db for the partitions and 4ef495e
for the top, and its sign-off runs read the databases of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -50.5 ps at SS (sign-off), forward flag to the hazard SRAM write data; output budget -15.2 ps | 020 |
| Setup, merger | as above | -17.8 ps at SS (sign-off), on a route of one iteration | 020 |
| Setup, release_unit | as above | -169.2 ps at SS (sign-off), `out_ready` to the merger's pin, on a route of two iterations; recovery -246.8 ps from `rst_n` | 020 |
| Hold | no negative slack | bank +7.3 ps and merger +6.9 ps (sign-off, FF); top -74.6 ps at SS and -97.5 ps at FF | 020 |
| Flat timing | no negative slack | func setup -246.8 ps at SS (`rst_n` recovery), hold -81.5 ps at SS and -102.1 ps at FF; shift setup passes, hold -102.1 ps at FF | 020 |
| Clock insertion, flat | at most 595 ps | 480.1 to 807.6 ps at SS, 292.2 to 557.8 ps at FF | 020 |
| Clock skew, flat | at most 100 ps | 327.5 ps at SS, 265.6 ps at FF | 020 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py`) | 020 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 51.3% (passes), merger 49.0% (fails) | 020 |
| Scan shift | every chain | all chains of the bank, the merger and the flat unit pass | 020 |
| SLVT share | at most 32% a level and overall | 12.2% bank, 0.3% merger, 1.4% top, 8.0% overall | 020 |
| Static IR drop | 1% a partition, 2% the top | bank 0.14%, merger 0.29%; top passes on VDD and reads 2.04% on VSS, fed at the assumed bumps (sign-off) | 020 |
| Power, workload run (TT) | none | bank 60.0 mW, merger 45.0 mW (sign-off) | 020 |
| Coverage | 90% of lines and branches | passes on every level (sign-off coverage) | 020 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level; top 29 of 30 and 18 of 20 | 020 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py`, 020 |

## Outlines

Outlines of run 021, against the goals that the limits give:

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | two route iterations, 9,543 violations |
| release_unit | 166.62 x 620.04 | 103,311 | at most 112,650 | two route iterations, 3,323 violations |

Size of each level (synthesized cells, run 020): bank 19,001 against a
planned 20,000, merger 28,607 against 18,000 (inputs of eight records, see
the plan), top 14,583 against 12,000; about 119,000 placed cells against
about 110,000. Floorplan targets: banks in a column with ingress pins west
and release pins east, the merger a strip on the east edge, channels of 10 um
or less (run 021: 9.98 to 10.00 um, banks 5 um apart), partitions on M2 to
M5 and the top to M7.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), implementation plan, review table, models, constraints, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` wrappers of SRAMs, clock gates and synchronizers; `rtl/models/` simulation models of the two SRAMs |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages from floorplan on |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Tools

The `signoff` command installed on the machine is the project's sign-off and
is needed to run the checks. Only its verdict SIGNOFF PASS counts as signed
off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, OpenSTA (`sta`), KLayout, Yosys with its built-in slang
front end, Verilator, Icarus Verilog (four-state and scan shift
simulations), and Rumur for `make model`.

## Use

```
bash .ci/run          # what CI runs: make ci
make ci               # function, coverage and mutants of every level, bank flow through its clock tree
                      # with the floorplan and scan checks, early sign-off, bad-input runs of the project's checks
make model            # Murphi models, outside CI (about ten minutes)
make handoff          # every level to GDS, then its views into build/handoff/
make signoff          # the same, then the sign-off command and the project's own checks on every level
make hazard_bank-gds merger-gds release_unit-gds
```

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
is redone when the content of its inputs changes. The flow's stages are
synth, floorplan, pdn, gpl, place, cts (tree, scan chains, repair), grt,
route, final (extraction and views) and gds.

## Status

The design is not signed off. RTL freeze was declared at commit 054037a.
Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Run 019's reports called for the changes
of commits 71cc30f (the bank's hazard loop) and 831e747 (the top's ingress
enables, crossbar copies and configuration bus stage).

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`. Scan shift passes through every chain.
- Every level routed and streamed to GDS (run 020), and judged by the
  sign-off command in both modes with `--record`. The bank's detailed route
  ended with no violations, and sign-off passes 24 of its checks, among
  them routing, DRC, LVS, electrical, clocks, equivalence, power and IR;
  only slack is open. The merger passes 21, among them clocks,
  equivalence, parasitics, power and IR.
- The top's global route left 10 congested edges (run 019: 3,895), with
  the tracker's state in a placement region in the south-east area.
- The project's own scripts ran on the routed databases of run 020: flat
  timing, flat insertion and skew, utilization, Vt share, latency, scan
  shift and four-state reset. Each has been seen to fail on a bad input
  (`doc/checks.rst`, `doc/scan.rst`, `doc/verification.rst`).

Run 021 (record `runs/021-sixth-pass.rst`):

- RTL: the bank's forward flags are four free-clock copies, its credit
  counter selects a precomputed sum and B2 reads both candidate queues in
  parallel; the merger has an output stage of two beat registers, so
  `out_ready` reaches only flops; the top's core reset goes through one
  synchronizer at the `rst_n` pin and a registered copy per region. Bench
  1.998 records a cycle, latency 11, mutants pass at every level.
- The bank routed with no violation (flow figures: setup -100.6 ps at SS,
  hold +7.1 ps at FF). A balanced tree with the gates moved up one level
  looked sound after the tree but routed badly, so the bank keeps its gates
  where the tree builder put them.
- Statistics-record ECO: specification in `doc/interface.rst`, reference
  model switch and eight directed tests (`eco/tb.patch`), RTL patch
  (`eco/rtl.patch`, no flop added), ECO bench and mutants pass (26/30,
  16/20). `make hazard_bank_eco-final` patches the routed bank from
  `eco/eco.tcl`: 45 gates, 44 of them on free spares, between the kept
  decision module's outputs and their loads. On the bank's placed database
  sign-off's equivalence check passed against the synthesized ECO RTL. The
  ECO's sign-off configurations hold their function part only; their layout,
  timing and `[frozen]` parts and the ECO revision's hand-off wait for a
  signed-off base bank. `scripts/eco_count.py` holds each bank to 250 cells
  added or moved, and CI shows it failing on a bad input. Applied to the
  routed bank of run 021, the ECO routed with no violation (1 cell added,
  none moved, 1 removed, 101 nets routed again), but its flow timing read
  setup -432.1 ps against -100.6 ps for the base, because the spares that
  took the hazard loop's patch gates lie across the hazard channel.

Open (each is a row in `signoff/pending` with its figure):

- Sign-off of every level on run 021's databases, and the project's flat
  timing, flat clock and scan shift scripts on them, were not run.

- Bank setup: -50.5 ps from the forward flag through the entry select to
  the hazard SRAM write data, and -15.2 ps at the `rel_data` outputs.
- Merger routing: one iteration leaves 24,949 violations (sign-off counts
  14,999) and 634 shorts in LVS. None of the floorplans tried in run 020
  did better than run 019's. Its utilization is 49.0% against 54%.
- Top: two detailed-route iterations leave 2,747 violations and 99 shorts;
  setup -169.2 ps at `out_ready`, recovery -246.8 ps from `rst_n`, hold
  -74.6 ps at SS; port register skew 107.7 ps at 251 of 824 registers;
  slew at 16 pins; static IR 2.04% on VSS against 2%. The SDC check failed
  on `rst_n`, whose second synchronizer stage had become SLVT and left the
  reset bound (constraints fixed in commit 30897ef, not yet rerun).
- Flat timing: func setup -246.8 ps, hold -102.1 ps at FF.
- Flat clock insertion up to 807.6 ps and skew 327.5 ps at SS, against
  595 ps and 100 ps. The partitions' flops sit at about 617 ps by balance,
  and the crossbar copies are clocked latest.

Three merger outlines (runs 019, 020 and 021) have now missed a converging
route, so the merger's route stays listed with its best figure and its
cause (mux-heavy inputs of eight records on M2 to M5 at 49 to 54%).

The sign-off figures in the table come from run 020 (RTL of commit 831e747,
flow of commits 118b4db and 4ef495e), except where the table names another
run. Run 021's figures are the flow's own, from the commits up to this
README's.
