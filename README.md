# Release unit

The release unit is the gap-tolerant market-data release block of a
feed-handler NIC. It takes two streams of parsed 128-bit records from the feed
parser, tracks 32 multicast channels, checks each instrument's sequence in
one of four hazard banks, holds the records of an instrument that has seen a
gap until a snapshot or gap-fill arrives, and hands the records to the host
DMA as one 256-bit stream. It is built in ASAP7 at 1.125 GHz (889 ps at SS),
with two hardened partitions (`hazard_bank`, placed four times, and `merger`)
under the top `release_unit`, and 28 SRAMs.

![Placed top with its four banks and the merger](runs/release_unit_place.png)

The design is **not signed off**. Every level has a clock tree, scan chains
and a GDS from the first full pass, and the sign-off command has been run on
each in `func` and `shift`. Only the bank finished detailed routing (run
012). The second pass (runs 014 to 017) rebuilt the clock tree stage and
the merger's outline; it did not reach a routed merger or top (see Status).

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The bank of run 012 and the merger ran the
RTL of commit e000ba6, the top that of 98afdaf; the bank's RTL changed in
054037a (run 017). The flow commit of each
stage is given in `runs/table.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -56.0 ps at SS after routing (sign-off and flow agree), on the hazard loop; -29.2 ps placed | 012 |
| Setup, merger | as above | +2.1 ps after the tree, -20.5 ps at global route (core 48.6 um); not routed | 014 C |
| Setup, release_unit | as above | -73.4 ps placed in run 013; -338.2 ps after the tree in run 015, along the west strip; not routed | 013, 015 |
| Hold | no negative slack | bank meets at every corner in both modes after routing (sign-off); merger +4.4 ps at global route, top +10.0 ps after the tree (flow) | 012, 011 B, 013 |
| Flat timing | no negative slack | func setup -225.1 ps at SS, hold -158.2 ps at FF | 013 |
| Clock insertion, flat | at most 595 ps | 651.4 to 1,035.2 ps at SS, 393.4 to 794.3 ps at FF | 013 |
| Clock skew, flat | at most 100 ps | 383.8 ps at SS, 400.9 ps at FF | 013 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py`) | signoff bench |
| Utilization (routed) | bank 52%, merger 54% | bank 54.8% routed (run 012), 54% at global route (run 017); merger 53% at global route | 012, 017, 014 C |
| Scan shift | every chain | all 12 chains of the flat unit and the partitions' own chains pass | `doc/scan.rst` |
| SLVT share | at most 32% a level and overall | 10.0% bank, 1.8% merger, 3.1% top, 7.3% overall | 012 |
| Coverage | 90% of lines and branches | top 99.76% and 99.47%, bank 100% and 99.35%, merger 100% and 98.98% | signoff coverage |
| Mutants, top level | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | signoff mutants |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py` |

## Outlines

Outlines of this pass, from which the outline is to be fixed against the
utilization targets:

| Level | Die (um) | Core (um) | Utilization | Stage |
|---|---|---|---|---|
| hazard_bank | 94.16 x 149.16 | 92.0 x 147.0 | 54.8% (target 52%) | routed, run 012 |
| merger | 50.76 x 247.16 | 48.6 x 245.0 | 53% (target 54%) | global route, run 014 C |
| release_unit | 167.92 x 631.64 | 165.76 x 629.48 | 69% with the partitions | clock tree, run 015 |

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

The design is not signed off, and RTL freeze is not declared: the merger and
the top have no routed database yet, so the runs that could call for the
last RTL changes are not complete. The RTL last changed in commit 054037a
(the bank's entry write select, called for by run 014).

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, with synchronizer stages kept in pairs. The
  chain check runs in CI and rejects a damaged chain.
- Clock tree stage (runs 014 and 015): hold repair may use the HB delay
  cells, leaves hold at most 12 flops within 20 um, every large clock gate is
  copied for each group of its flops and drives it directly, SRAM clock pins
  sit on BUFx24 buffers one stage above a register leaf, and the top's trunk
  runs on M6 and M7. The merger's hold cells fell from 5,052 to 1,601, and
  its setup after the tree went from -2.7 ps to +2.1 ps at 53%.
- The merger's core is 48.6 x 245 um (was 43.2), and its final netlist
  keeps `out_valid` and `out_keep[0]` on nets of their own (the netlist
  clean-up keeps a buffer between two ports). Neither has been judged by the
  sign-off command yet.
- GDS of every level and `signoff run` of every level in `func` and `shift`
  from the first full pass (runs 012 and 013).
- The project's own scripts exist and have each been seen to fail on a bad
  input: flat timing, flat insertion and skew, utilization, Vt share,
  latency, scan shift and four-state reset (`doc/checks.rst`,
  `doc/scan.rst`, `doc/verification.rst`).

Open (each is a row in `signoff/pending` with its figure):

- Merger detailed routing: the first iteration leaves 16,965 violations
  after 70 minutes, and the second did not end within the session (run
  016). Its floorplan must change before a clean route.
- Top global routing: it did not converge within the session (155
  congestion passes, run 015). The ingress, tracker and crossbar are spread
  along the 10 um west strip, where the top's setup misses (-338.2 ps after
  the tree) also lie. A compact region for that logic is the next work.
- The bank rebuilt with the new tree stage (run 017) was stopped in its
  fourth detailed-route iteration (1,511 violations left). Its setup at
  global route is -103.9 ps, on the hazard loop and the hazard SRAMs' read
  paths. The bank of record is still run 012: setup -56.0 ps, slew at 47
  pins and clock slew at 181 clock pins.
- Setup misses at every level, flat timing, flat insertion (the partition
  pins arrive about 355 ps after the port and a bank's tree adds about
  330 ps) and skew over 100 ps (figures above).
- Utilization of the bank of record over target (54.8% against 52%).
- The merger's sign-off rows of the first pass (equiv, rtl, structure on
  `out_valid`) stand until a routed merger is judged again.

The figures in this README come from the runs named in the table, on the
commits that `runs/table.rst` gives for each stage (flow up to 12e6a89).
