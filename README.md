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

The bank, its ECO revision and the merger were built by make from an empty
build folder in run 029 (record `runs/029-make-from-clean.rst`), and each
gives SIGNOFF PASS on those databases, with its figures recorded. The top
and the ECO revision's top were not built by make: their last sign-off (SIGNOFF PASS,
also under the release bars) is run 028's, on databases built by hand with
run 028's partitions, which this machine no longer holds. So one `make
signoff` from a clean checkout has still not run to its end, and the design
is **not signed off**. Three of the project's own checks also failed in run
028: flat hold at FF (-19.9 ps at the ingress registers) and the flat clock
(skew 189.4 ps against 100 ps, insertion up to 633.2 ps against 595 ps), and
the merger's utilization fails again in run 029 (56.3% against 54% +/- 1).
Release 1.0 has not been made. Run 029 mended what stopped make: the route stage leaves its
violations to the routed-database ECO stage that follows it, that stage
gives cells a stronger size where Vt swaps leave setup short, puts hold
cells in front of endpoints that its extraction reads under 5 ps of hold,
and is run again by make when its route stops on a pin without access
point; the merger's leaves lose the tree's double-spacing rule before
global routing, and `make signoff` makes the ECO revision's patched
sources.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 029's databases are make's, from an
empty build folder, with the flow of commit 312788b on eight threads: the
bank, the ECO revision on it and the merger, each judged by the sign-off
command with all its checks and `--record` (`build/signoff/hazard_bank`,
`build/signoff/hazard_bank-eco`, `build/signoff/merger`). The top's and the
ECO top's figures are run 028's, on databases built by hand (run 025 E's
routed top after a Vt pass on its extraction, with run 028's bank and run
026's merger), and the project's flat checks ran on those; none of them was
run again on run 029's partitions.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | passes (sign-off +0.09 ps at SS) | 029 |
| Setup, merger | as above | passes (sign-off +0.13 ps) | 029 |
| Setup, release_unit | as above | passes (sign-off +1.2 ps at SS) | 028 |
| Setup, ECO revision of the bank | as above | passes (sign-off +0.07 ps) | 029 |
| Hold | no negative slack | passes at FF (sign-off: bank +7.3 ps, ECO bank +7.3 ps, merger +5.0 ps in run 029; top +1.2 ps in run 028) | 029, 028 |
| Port register skew | 5% of the period (44.45 ps) | passes (bank 38.6 ps, ECO bank 38.5 ps, merger 42.7 ps in run 029; top 43.0 ps in run 028) | 029, 028 |
| Routing | no violation | bank 0, ECO bank 0, merger 0 (029); top 0 (028); sign-off routing passes on each | 029, 028 |
| DRC, LVS | no error beyond a stock block's | pass on every level (sign-off; the top's DRC on the windows that the deck drew) | 029, 028 |
| Slew, capacitance | Liberty limits | pass on every level (sign-off) | 029, 028 |
| Flat timing | no negative slack | func setup passes at SS (+0.4 ps), func hold -19.9 ps at FF (214 endpoints, ingress skid registers, the external delay counted from the mean arrival over every sink), shift hold -9.5 ps at FF (4 endpoints); shift setup and SS hold pass; through the bank valids 221.0 to 388.5 ps of setup slack; not run on run 029's partitions | 028 |
| Clock insertion, flat | at most 595 ps | 443.8 to 633.2 ps at SS, 268.8 to 419.8 ps at FF; by part in the implementation plan, section Clock tree | 028 |
| Clock skew, flat | at most 100 ps | 189.4 ps at SS, 151.0 ps at FF (banks 2 and 3 about 80 ps after bank 0 at every part) | 028 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py --run`) | 028 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.3%, merger 56.3% (`scripts/utilization.py`); the merger's outline meets its area goal | 029 |
| Scan shift | every chain | passes on both chains of the bank, of its ECO revision and of the merger (029), and the flat unit's 12 (028) | 029, 028 |
| SLVT share | at most 32% a level and overall | bank 5.0%, merger 0.8% (029), top 1.7% and overall 3.1% (028) (`scripts/vt_share.py`) | 029, 028 |
| Static IR drop | 1% a partition, 2% the top | passes on every level (sign-off): bank 0.19%, merger 0.64% (029), top 1.95% at 302.5 mW in the ECO top's run, which leaves 0.05% (about 0.4 mV) of the top's 2% share at the assumed bumps (028) | 029, 028 |
| Power, workload run (TT) | none | bank 60.2 mW, merger 45.7 mW (029); top 302.5 mW with run 028's banks and merger | 029, 028 |
| Coverage | 90% of lines and branches | passes on every level (sign-off; bank 100% and 100%) | 029, 028 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level (sign-off; bank 93.3% and 90%, merger 90% and 95%, with the survivors listed as open) | 029, 028 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed, 46 resized (`scripts/eco_count.py`) | 029 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 028 |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | make: routed clean, GDS, SIGNOFF PASS (029) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | make: routed clean, GDS, SIGNOFF PASS (029) |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | by hand: routed clean after the ECO stage, GDS, SIGNOFF PASS (025 E with the Vt pass of 028); not built by make |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off, run 025); cells placed in the
routed databases, without fillers and taps, 21,371 a bank and 32,032 in
the merger (run 029), and 19,077 in run 028's top, 136,593 in all against
about 110,000 (`scripts/vt_share.py`). Floorplan targets: banks in a column with
ingress pins west and release pins east, the merger a strip on the east
edge, channels of 10 um or less (run 021: 9.98 to 10.00 um, banks 5 um
apart), partitions on M2 to M5 and the top to M7.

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
route, route_eco (every level: the routed-database ECO stage, which resizes on
the route's extraction against the SDC read on it, splits resistive nets,
puts hold cells where the extraction reads under 5 ps of hold, balances the
leaves and gates of port registers and routes what it changed and the nets
named in the route's violations; make runs it again when its route stops on
a pin without access point), final (extraction and views) and gds. The
route stage leaves its violations to the route_eco stage, which stops on
any that it leaves. `make signoff` takes hours: in run 029 the bank took
about 64 minutes from synthesis to its views and the merger about 113, on
eight threads.

## Status

The design is not signed off. The bank, its ECO revision and the merger
were built by make from an empty build folder and give SIGNOFF PASS (run
029). The top and the ECO revision's top were not built by make, so one
`make signoff` from a clean checkout has not run to its end; their last
sign-off is run 028's, on hand-built databases with run 028's partitions.
The project's flat hold and flat clock checks failed in run 028 and were
not run again, and the merger's utilization fails (run 029). Release 1.0
is therefore not made and no commit is tagged. These figures come from
commit 312788b's flow; the later commit of run 029 changes documents only.
RTL freeze was declared at commit 054037a.
Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Run 019's reports called for the changes
of commits 71cc30f (the bank's hazard loop) and 831e747 (the top's ingress
enables, crossbar copies and configuration bus stage). Run 023's sign-off
(-34.0 ps from the B3 queue index to the stage 1 gates) and run 027's tree
stage (-14.4 ps into the free queue count) called for the bank's changes
of commits 07e0884 and 8915e3c. Runs 028 and 029 changed no RTL.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, each chain ending beside its output. Scan
  shift passes through both chains of run 029's bank, and through every
  chain of run 028's ECO revision, merger and flat unit.
- The bank from make (run 029): SIGNOFF PASS, 28 passed with `--record`,
  among them slack (+0.09 ps setup at SS, +7.3 ps hold at FF), clocks (port
  register skew 40.5 ps), routing, DRC, LVS, equivalence, electrical,
  power, IR, coverage, mutants and gate-level simulation. Make ran its ECO
  and later stages again after the last flow change and gave a
  byte-identical final database and netlist.
- The ECO revision of that bank, from make (run 029): SIGNOFF PASS, 29
  passed with `--record`, among them `[frozen]` (7 of 7: ports, clock tree,
  placement, pins, pin order and outline unchanged), equivalence against
  the synthesized ECO RTL, slack (+0.07 ps) and clocks. 43 cells added,
  none moved, one removed (limit 250).
- The merger from make (run 029): SIGNOFF PASS, 28 passed with `--record`,
  among them slack (+0.13 ps setup at SS, +5.0 ps hold at FF), clocks (port
  register skew 42.7 ps), routing, DRC, LVS, equivalence, power, IR,
  coverage, mutants and gate-level simulation.
- SLVT share of the bank (5.0%) and the merger (0.8%) in run 029; the
  whole-design share, four-state reset and latency passed in run 028.

Open (each is a row in `signoff/pending` with its figure, or listed here):

- The top and the ECO revision's top: not built by make; their run 028
  databases were built by hand with run 028's partitions and are not on
  this machine. Their sign-off (SIGNOFF PASS, also under the release bars),
  their figures in `runs/signoff.csv` and the table above are run 028's.
  The top's IR figure of its release run was not kept; the ECO top, with the
  same grid at the same power, read 1.95%, which leaves 0.05% (about 0.4 mV)
  of the top's 2% share at the assumed bumps.
- Flat hold (run 028): -19.9 ps at FF at 214 ingress registers and -9.5 ps
  in shift at 4, with the external delays counted from the mean arrival
  over every sink of the flat netlist. The top's own sign-off passes hold
  against the mean of its own registers.
- Flat clock (run 028): insertion 443.8 to 633.2 ps at SS (skew 189.4 ps).
  The banks stand apart by the trunk's taps (about 80 ps), each bank spreads
  over about 91 ps of its own, and the top's gated flops arrive last. Three
  attempts inside the bank did not close it; the trunk needs the top's tree
  built again.
- Merger: utilization 56.4% against 54% +/- 1 in run 028's check, at an
  outline that meets its area goal (11,409 against 11,450 um2); the target
  and the goal disagree. Run 029's merger from make reads 56.3%.
- Mutant survivors: run 029's sign-off left the bank's and the ECO bank's
  25, 27, 100 and 102 and the merger's 3, 4, 19 and 108 (24, 11 and 99 are
  caught by the tests of commit 5c7d54f); run 028 left the top's 93, 102
  and 104, and those tests catch 104. They catch 27 and 3 in a long run
  outside the sign-off's list (about 2.3 million cycles), so the check
  still reports those two. Mutant 19 changes an APB read only
  after 2^25 counted events and has no test. The others are argued in the
  verification plan to change nothing at the ports; this is reasoning, not
  a proof.
- The routed-database ECO stage's route stops on a pin without access point
  (DRT-1231) on untouched flops of the merger; make runs the stage again
  with those flops' nets routed again, which ends clean, but the cause was
  not found.
- The flow reads each SDC before the parasitics in every stage up to the
  route, so the port budgets there count from a mean without wires. Run 028
  mended the routed stages only.
- `make handoff` has not run to its end (it needs the top), and release 1.0
  was not made.

The sign-off runs of run 029 judged the RTL, bench and constraints of
commit 312788b (unchanged since run 028), on databases of that commit's
flow; the bank was judged on commit f09d7f7's, and make at 312788b gave it a
byte-identical final database and netlist. The
figures in the table come from run 029 (bank, ECO bank and merger, make
with the flow of commit 312788b) and run 028 (top, ECO top and the
project's flat checks, flow of commit 58ef93d by hand on run 025 E's top
route).
