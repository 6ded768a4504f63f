Repeatable top placement
========================

Global placement of ``dateline_top`` gave a different result on every run from the same grid database: five earlier runs of the stage read setup from +4.8 to +18.2 ps after placement.
Sign-off holds a rebuild to the recorded figures, so every stage of the top must give the same database from the same inputs.

Cause
-----

Two runs of the global placement stage from one ``grid.odb``, at four threads each, wrote different databases.
Their logs part at the first line of the initial placement::

   [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00048888 HPWL: 3264591977
   [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00047800 HPWL: 3264550553

   global_place: worst slack max 64.3
   global_place: worst slack max 38.4

The placer was not the cause.
A DEF written after each step of the stage was the same in both runs after the scan swap and the port buffers, and differed after ``flow/top/place_registers.tcl``, which had put 429 of the 3,289 intake, channel and link registers that it places by hand on other sites (up to 17.4 um away).
Its ``registers_named`` sorted the OpenDB handles themselves with ``lsort -dictionary``.
A handle's text holds the object's memory address, which changes from run to run with address space randomization, so the sort gave the registers in another order each time.
The first four ``u_stage0`` registers came out in the same order in both runs here, but from different addresses::

   _00a7dcd8fb550000_p_odb__dbInst u_stage0.beat_data_out\[78\]$_DFF_P_
   _00a7dd6819560000_p_odb__dbInst u_stage0.beat_data_out\[78\]$_DFF_P_

That order decides which site each register in a row gets, where the registers that meet no lane pin are spread over their lane, and how the link stages are laid out along the south channel.
The order does not depend on the thread count, and the placer itself gave the same result at four threads once its input was the same.

Fix
---

``registers_named`` now sorts the registers by instance name and returns their handles in that order.
The registers still follow their targets along each row.
Only the order within a row, and the spread of the registers that meet no lane pin, are now fixed by name.

Before and after
----------------

Each pair of runs used the same inputs and settings as the make rules, at four threads each.
The detailed route ran at four threads in place of eight.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before the fix
     - After the fix
   * - Registers placed by hand
     - 429 of 3,289 on other sites
     - same DEF
   * - Global placement
     - 32,137 of 38,182 cells elsewhere (mean 25.1 um), slack +64.3 and +38.4 ps
     - same database, slack +58.5 ps
   * - Placement
     - not run
     - same DEF, setup +58.0 ps, hold +8.0 ps
   * - Clock tree
     - not run
     - same DEF, setup +4.0 ps, hold -130.6 ps (repaired at global route)
   * - Global route
     - not run
     - same database, setup -11.2 ps, TNS -19.4 ps, hold -3.1 ps, no overflow
   * - Detailed route
     - not run
     - same database, one marker left (metal spacing on M4 at x 21.1 um, y 88.5 um)

After the fix both runs also wrote the same logs at every stage, line for line.

The ECO
-------

The ECO stage has the same kind of sort.
``flow/top/eco.tcl`` gathers the endpoints that are short of hold as timer pin handles, sorts them with ``lsort -unique`` and puts a delay cell in front of each one in that order.
Two full ECO runs from the same routed database, at four threads, wrote the same ECO lines and then read different guides::

   [INFO DRT-0157] Number of guides:     507440
   [INFO DRT-0157] Number of guides:     507487

Stopped after the ECO's global route, two runs at four threads put the same 219 delay cells on the same endpoints, but 188 of them under other names (``hold_eco31494`` took ``u_registers.s_axil_awready`` in one run and another endpoint in the other), so legalization and the global route then differed.
With the endpoints sorted by their full names (commit de03689), two such runs gave the same cells, the same placement and the same guides.
At two threads both versions happened to repeat.

Not checked: the ECO's detailed route with the name sort, finish, and the sign-off figures.
The detailed route ran at four threads where the make rule asks for eight.
The figures above come from the database built before the RTL change of this closure; run T19 has both fixes.
