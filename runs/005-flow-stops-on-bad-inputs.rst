The bank's flow stops on bad constraints, macros and supplies
=============================================================

The stages up to global placement stop with an error (exit 2 from make) on
each of these faults:

- a warning while the SDC is read, such as a name that matches nothing
  (``FLW-0101``, floorplan and every later stage);
- an unconstrained endpoint, an unclocked register, a loop or a bad
  generated clock in ``check_setup`` (``FLW-0102``, floorplan and global
  placement);
- a macro that is not fixed, lies outside the core, is off the site or M4
  track grid, or overlaps another (``FLW-0103``, floorplan and global
  placement);
- a supply net that ``check_power_grid`` finds open, or a supply pin with no
  net (``FLW-0131`` and ``FLW-0132``, power grid stage).

Each was provoked once on the bank netlist of run 002, in scratch folders
under ``build/``, by running the stage script through ORFS with one input
changed on the command line.

A false path to ``u_no_such_instance/D`` added to a copy of
``func.sdc``::

    [WARNING STA-0363] pin 'u_no_such_instance/D' not found.
    [WARNING STA-0473] no valid objects specified for -to.
    [ERROR FLW-0101] 2 warnings while reading .../bad_name.sdc

The output delays of ``rel_valid`` and ``rel_data`` left out of a copy of
``func.sdc``::

    Warning: There are 129 unconstrained endpoints.
    [ERROR FLW-0102] check_setup found unconstrained or unclocked logic

A floorplan script that moves the left hold SRAM 4 um left of the right one::

    Illegal macro: u_hold.u_hold_ram0.u_macro is off the site and track grid
    Illegal macro: u_hold.u_hold_ram1.u_macro overlaps u_hold.u_hold_ram0.u_macro
    [ERROR FLW-0103] 2 macro placement errors

For supplies, two cases. With the straps 60 um apart, no strap crossed the
SRAMs and pdngen itself stopped::

    [WARNING PDN-0232] The grid "sram - u_hold.u_hold_ram0.u_macro" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

With the VDD pin of one hazard SRAM disconnected on the placed grid, in a
scratch session that ran the stage's own checks, ``check_power_grid`` still
passed (the straps touch the pin shapes), and the pin check stopped it::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [ERROR FLW-0132] u_entries.gen_ram\[2\].u_hazard_ram.u_macro/VDD has no supply net

During bring-up ``check_power_grid`` also stopped the grid stage on its own
(``PSM-0069``), on two tie cells that the floorplan had placed off the rows;
tie cells are now made after global placement.

Not shown: a loop or a generated clock fault, and an open strap found by
``check_power_grid`` on a grid that pdngen completed.
