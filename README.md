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

The design is **not signed off**. This is the trial netlist: specification,
models, RTL, testbench, constraints and every level placed at 889 ps. Routing,
clock trees and sign-off follow.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`), on the RTL of the commit given there. Placement
figures are at the SS corner with ideal clocks, before clock trees and
routing. Figures that rest on the fake SRAMs' typical-only views are
estimates. 

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, placed, hazard_bank | WNS no worse than -45 ps before routing | -29.1 ps | 007 |
| Setup at SS, placed, merger | as above | +3.6 ps | 003 E |
| Setup at SS, placed, release_unit | as above | -134.7 ps in the crossbar's advance decision (-351.3 ps before the tracker was split) | 008 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11, on every uncontended record | signoff bench |
| Bank cells | about 20,000 | 20,583 placed at 64 hold queues | 002 G |
| Merger cells | about 18,000 | 28,275 placed (eight-record inputs, 5,428 flops) | 003 E |
| Top cells (own logic) | about 12,000 | 10,395 synthesized | top-first-placement |
| Utilization | bank 52%, merger 54% (routed) | 51.0% and 51.2% placed | 007, 003 E |
| SLVT share | at most 32% | 4.7% bank, 0.0% merger, 1.6% top | 007, 003 E, 008 |
| Static IR drop | 1% a partition, 2% the top | 0.55% bank, 0.45% merger, 0.54% top at its power grid stage, 1.63% top after its first placement (assumed bumps) | 007, 003 E, 008, top-first-placement |
| Mutants, top level | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | signoff mutants |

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
platform, OpenROAD, Yosys with its built-in slang front end, Verilator, and
Rumur for `make model`.

## Use

```
bash .ci/run          # what CI runs: make ci
make ci               # function and mutants of every level, bank flow through placement, early sign-off, floorplan check
make model            # Murphi models, outside CI (about ten minutes)
make hazard_bank-place merger-place release_unit-place
```

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
is redone when the content of its inputs changes.

## Status

The design is not signed off. Closed:

- Specification of ports, registers and decisions, implementation plan with
  its derived budgets, review table with the second review's cases,
  integration notes, verification plan.
- Murphi models of the message rules and the bank pipeline (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  The bench passes on every level, and mutants meet their bars.
- Constraints by mode for every level, held by `signoff run --early` in CI.
- Synthesis, floorplan, power grid with static IR, and placement of every
  level at 889 ps. The bank and the merger meet -45 ps.

Open (each is a row in `signoff/pending` with its figure):

- The bank meets -45 ps at placement (-29.1 ps, run 007) but has no margin
  on the hazard loop for the hold buffers that its SRAM write pins will need.
- The top misses -45 ps at placement (-134.7 ps, run 008). The channel
  tracker, which missed by 351 ps in one stage, now passes in two. The worst
  paths run from the crossbar's credit counters to the pipeline enables, and
  the next RTL change registers each bank's credit flags beside the crossbar.
- Scan chains, clock trees, routing, GDS and sign-off of every level, and
  the project's own flat timing, insertion and skew, scan shift and
  four-state scripts.
- Coverage joins CI at RTL freeze.
