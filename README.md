# Release unit

The release unit is the gap-tolerant market-data release block of a
feed-handler NIC. It takes two streams of parsed 128-bit records from the feed
parser, tracks 32 multicast channels, checks each instrument's sequence in
one of four hazard banks, holds the records of an instrument that has seen a
gap until a snapshot or gap-fill arrives, and hands the records to the host
DMA as one 256-bit stream. It is built in ASAP7 at 1.125 GHz (889 ps at SS),
with two hardened partitions (`hazard_bank`, placed four times, and `merger`)
under the top `release_unit`, and 28 SRAMs.

![Placed hazard bank](runs/hazard_bank_place.png)

The design is **not signed off**. This is the trial netlist: specification,
models, RTL, testbench, constraints and every level placed at 889 ps. Routing,
clock trees and sign-off follow.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on
the RTL of the commit named there. Figures that rest on the fake SRAMs'
typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, hazard_bank | WNS no worse than -45 ps at placement, 0 at sign-off | see runs/table.rst | 002 |
| Core clock at SS, placed, merger | as above | see runs/table.rst | 003 |
| Core clock at SS, placed, release_unit | as above | see runs/table.rst | top-first-placement |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 10 (every uncontended record of the gaps run) | signoff bench, test=gaps |
| Bank cells | about 20,000 | 18,401 at 64 hold queues (yosys, before placement) | 001 |
| Merger cells | about 18,000 | 25,801 logic cells (eight-record inputs) | 001 |
| Utilization | bank 52%, merger 54% | placed, see runs/ | 002, 003 |
| SLVT share | at most 32% | see runs/ | 002, 003 |
| Static IR drop | 1% per partition, 2% top | first floorplan runs | 002, 003, top-first-placement |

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
make ci               # function of every level, bank flow to global placement, early sign-off, floorplan check
make model            # Murphi models, outside CI (about ten minutes)
make hazard_bank-place merger-place release_unit-place
```

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
is redone when the content of its inputs changes.

## Status

Closed in this commit:

- Specification of ports, registers and decisions, implementation plan,
  review table with the second review's cases, integration notes.
- Murphi models of the message rules and the bank pipeline.
- Reference model, RTL of every unit, self-checking testbench.
- Constraints by mode for every level.
- Synthesis, floorplan, power grid and placement of every level.

Open (each is a row in `signoff/pending` with its figure):

- Bench runs that still fail are listed there.
- Scan chains, clock trees, routing, GDS and sign-off of every level.
- Coverage and mutants in CI.
