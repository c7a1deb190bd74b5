Release unit checks across the levels
=====================================

Sign-off judges each level of the release unit on its own. At the top the
partitions (``hazard_bank``, placed four times as ``u_bank0`` to ``u_bank3``,
and ``merger`` as ``u_merger``) are read through their timing views, so no
sign-off run sees a path or a clock branch from one level into another. Four
targets are therefore checked by scripts of our own: flat timing, flat clock
insertion and skew, utilization of the partitions, and the SLVT share. Each
script prints one line a figure, ending in PASS or FAIL, and exits with 1 on
any FAIL. A missing input is a FAIL, never a skip.

The flat scripts run in OpenSTA (``sta``), the other two in OpenROAD's Python
(``openroad -python``), from the root of the repository.

Flat design
-----------

``scripts/flat_timing.tcl`` loads the flat design, and ``scripts/clock_tree.tcl``
loads it through the same file. One session reads one corner:

- the kit's LVT, SLVT and RVT Liberty files of that corner (SS for
  ``FLAT_CORNER=slow``, FF for ``fast``), and the typical-only views of
  fakeregfile_128x64 and fakeram_256x128 for both,
- the final netlists ``build/LEVEL/9_final.v`` of ``hazard_bank``, ``merger``
  and ``release_unit``, linked under ``release_unit``,
- the top's SPEF, then the partition's SPEF once for every instance of it
  (``read_spef -path u_bank0`` and so on), from ``build/LEVEL/9_final_CORNER.spef``
  or, where a level gives one file for both corners, ``build/LEVEL/9_final.spef``,
- ``constraints/release_unit/MODE.sdc`` with ``::clock_tree_built`` set to 1,
  so that clocks are propagated.

``FLAT_ROOT`` and ``FLAT_STAGE`` replace ``build`` and ``9_final``.
``FLAT_CLOCKS=ideal`` leaves the clocks ideal for a database without a tree.
``SDC_SCAN_FREE`` and ``SDC_NO_CLOCK_DRIVER`` are cleared before the SDC is read.

Every warning and error of the reads is collected, and the session stops with
``flat FAIL: the design was not read whole`` if any is left after two
exceptions:

- OpenSTA drops the kit's arcs from one output to another of FAx1 and HAxp5
  (message 1212). Every flow session gives the same warning.
- A cell without Liberty becomes a black box. That passes only where no
  instance of it has a connected pin (taps, fill and decap).

The parasitics must also cover the netlists. A driver without parasitics
passes only where it drives nothing (unused ports, spare cell outputs). A
driver whose parasitics leave out some of its loads always fails.

Flat timing
-----------

``scripts/flat_timing.sh`` runs ``flat_timing.tcl`` four times, ``func`` and
``shift`` at each corner, and prints the lines of each session. The limit is
no negative slack: setup (with recovery) at SS, and hold (with removal) at SS
and FF, in both modes. Each line gives WNS, TNS, the number of failing
endpoints and the worst endpoint. The worst path of each group, in full, and
the 50 worst endpoints go to ``build/flat_checks/flat_timing_MODE_CORNER.rpt``.

Clock insertion and skew
------------------------

``scripts/clock_tree.tcl`` takes every flop clock pin and both clock pins of
every SRAM in the flat design, and reads the late arrival of the rising edge
at each. Every flop and SRAM takes the rising edge and each clock rises at 0,
so that arrival is the pin's insertion delay from the ``clk`` port, with the
port's driving cell and the 5% late derate in. The skew is the latest arrival
less the earliest, over all pins of the clock. The limits are 595 ps of
insertion and 100 ps of skew (Release unit implementation plan, section Clock
tree), at each corner.

- Only ``clk`` is judged. ``pclk`` is the asynchronous APB clock, with no
  insertion target, and its line ends in ``not judged``.
- A sink that no clock reaches fails.
- The tree is measured in ``func``. In ``shift`` OpenSTA passes no rising
  edge through a clock gate held open.

The 30 latest and 30 earliest pins of each clock go to
``build/flat_checks/clock_tree_CORNER.rpt``.

Utilization
-----------

``scripts/utilization.py`` reads ``build/LEVEL/9_final.odb`` of each partition
and divides the area of standard cells and macros by the core area. Taps count
as cells. Fill and decap, the kit's CORE SPACER class, do not count (Release
unit implementation plan, section Floorplan).

The targets are 52% for the bank and 54% for the merger, and the routed
partition must lie within one point of its target. The requirement gives a
figure, not a bound, and the partition sizes of the plan are derived from it,
so a partition well under its target is larger than planned and one over it is
denser than planned. One point is the precision to which the figure is stated.
The floorplan check in CI allows 6 points (``UTILIZATION_BAND``), but that
band covers the cells that the clock tree and repair add after placement,
which are in by the time the partition is routed. ``--band`` sets another
width for a trial, and ``--root`` and ``--stage`` replace ``build`` and
``9_final`` here and in ``vt_share.py``.

SLVT share
----------

``scripts/vt_share.py`` counts the standard cells of ``build/LEVEL/9_final.odb``
at every level by flavour, from the name of their master (``_SL``, ``_L``,
``_R``). Taps, fill and decap are left out, because the flow places them in
the main flavour and they have no function. Tie cells and spare cells count.
Macros and partitions are not cells of their level. The whole design counts
each partition once for every instance that the top places, so the bank
counts four times. A cell of no known flavour fails the run. The limit is 32%
at every level and over the whole design.

Results at placement
--------------------

We ran the scripts on the placed databases in ``build`` (the bank of run 007,
the merger of run 003 E and the top of run 008). For the flat scripts we wrote
netlists from those databases and parasitics from OpenROAD's placement
estimate (``estimate_parasitics -placement -spef_file``), the same file for
both corners. The figures at the top rest on the typical-only SRAM views and
are estimates.

Flat timing, with ideal clocks because no level has a tree yet:

======  ======  =====  ==========  ==============================  =======
Mode    Corner  Check  WNS (ps)    TNS (ps), failing endpoints     Verdict
======  ======  =====  ==========  ==============================  =======
func    SS      setup  -134.7      -4,772.2, 327                   FAIL
func    SS      hold   18.9        0, 0                            PASS
func    FF      hold   -19.3       -10,765.1, 1,319                FAIL
shift   SS      setup  663.0       0, 0                            PASS
shift   SS      hold   28.7        0, 0                            PASS
shift   FF      hold   -14.0       -82.8, 40                       FAIL
======  ======  =====  ==========  ==============================  =======

The worst setup path runs from ``u_crossbar.credit_count[3][0]`` to
``u_tracker.pair_valid[1]``, and both hold misses end on write pins of the
merger's SRAMs (``u_merger/u_lanes.g_lane[0].u_high.u_macro``). Setup at SS
and hold at FF in ``func`` repeat what the top and the merger gave on their
own at placement (runs 008 and 003 E).

Clock insertion and skew, propagated through clock nets that have no tree
yet, so every ``clk`` sink hangs on one unbuffered net of its level:

======  =====  ==============  ==============  =======  ===========
Corner  Clock  Insertion (ps)  Skew (ps)       Sinks    Verdict
======  =====  ==============  ==============  =======  ===========
SS      clk    11,586.9 to     58,095.1        22,129   FAIL
               69,682.0
SS      pclk   119.6 to 163.7  44.1            87       not judged
FF      clk    11,127.4 to     49,328.3        22,129   FAIL
               60,455.6
FF      pclk   97.4 to 141.1   43.7            87       not judged
======  =====  ==============  ==============  =======  ===========

Utilization and SLVT share:

============  ===========  ===================  ==========  =======
Level         Utilization  Against              SLVT        Verdict
============  ===========  ===================  ==========  =======
hazard_bank   51.0%        52 +/- 1%            4.7%        PASS
merger        51.2%        54 +/- 1%            0.0%        FAIL (utilization)
release_unit               no target            1.6%        PASS
whole design                                    3.3%        PASS
============  ===========  ===================  ==========  =======

The merger has 28,275 cells against 18,000 planned, and its core is 43.2 um
wide against 25 um planned. At placement it sits 2.8 points under its target.

The placement estimate names the inner nodes of a net ``NET:N``. Where a net
has the name of an instance, as the bank's spare tie nets do, OpenSTA reads
such a node as pin ``N`` of that instance and warns (message 1652). We renamed
those nets in memory before writing the estimate. A final SPEF written the
same way would fail the flat load.

Seen to fail
------------

Each script was run on a damaged copy of its inputs, made by a script in
``tests/cases/NAME/`` into a folder of its own, and on a missing input.

=============  ==========================================  ========================================================================
Script         Damaged input                               Failing line
=============  ==========================================  ========================================================================
flat_timing    ``drop_bank_nets.py``: the bank's SPEF      ``Error: 0 loaded drivers without parasitics and 512 with some loads
               without the 128 ``rel_data`` nets           left out: u_bank0/output6473/Y ...``, then
                                                           ``flat FAIL: the design was not read whole``
clock_tree     ``open_merger_clock.py``: the top leaves    ``clock_tree slow: 5438 sinks reached by no clock, among them
               ``u_merger``'s ``clk`` pin open             u_merger/g_input[0].u_input.arrival$_SDFF_PN0_/CLK, ...: FAIL``
utilization    ``bank_without_hold_srams.py``: the bank    ``utilization hazard_bank 30.2 % against 52 +/- 1 % (cells 2959.4 um2,
               without its two hold SRAMs                  macros 1123.6 um2, core 13507.4 um2): FAIL``
vt_share       ``slvt_bank.py``: 40% of the bank's LVT     ``vt_share hazard_bank 42.5 % SLVT, 8598 of 20248 cells (LVT 11650,
               logic cells on their SLVT twins             RVT 0), limit 32 %: FAIL``
=============  ==========================================  ========================================================================

The commands, with the placed netlists and estimates in ``$PLACED`` (laid out
as ``build`` is) and the damaged copies written under ``$CASES``::

    python3 tests/cases/flat_timing/drop_bank_nets.py $PLACED 5_place $CASES/flat_timing
    FLAT_ROOT=$CASES/flat_timing FLAT_STAGE=5_place FLAT_CORNER=slow FLAT_CLOCKS=ideal \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
    python3 tests/cases/clock_tree/open_merger_clock.py $PLACED 5_place $CASES/clock_tree
    FLAT_ROOT=$CASES/clock_tree FLAT_STAGE=5_place FLAT_CORNER=slow \
      sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl
    openroad -python -no_init tests/cases/utilization/bank_without_hold_srams.py build 5_place $CASES/utilization
    openroad -python -no_init scripts/utilization.py --root $CASES/utilization --stage 5_place
    openroad -python -no_init tests/cases/vt_share/slvt_bank.py build 5_place $CASES/vt_share
    openroad -python -no_init scripts/vt_share.py --root $CASES/vt_share --stage 5_place

With no final database in ``build`` yet, every script failed on its first
missing file (for example ``flat: missing input build/hazard_bank/9_final.v,
...`` and ``utilization hazard_bank: missing input
build/hazard_bank/9_final.odb: FAIL``).

Not run yet: any script on a routed database, with a clock tree or with
extracted parasitics, and flat timing with propagated clocks, which on the
placed data would only repeat the unbuffered nets above.
