Routing experiments on the cts-1 database
=========================================

Two scripted experiments tested the causes named in the record of route-1. Both start from the cts-1 database and run
flow/route.tcl unchanged (global route, fillers, detailed route on 8 threads). They change the database by hand-made
scratch scripts, not by the flow, so neither result is a deliverable; they decide what the next floorplan and grid
change.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Change to the cts-1 database
     - Detailed routing, first iteration
   * - route-1
     - none
     - stopped at 20% with 46 DRT-0255 errors: replay bank 2, bitmap banks 5 to 7, pacer banks 1 to 3
   * - route-x1
     - supply shapes on M3 to M5 within 3 um of every macro pin edge removed (6,000 shapes)
     - stopped with 34 DRT-0255 errors: the replay bank's failures are gone, bitmap banks 5 to 7 and pacer banks 1
       to 3 still fail
   * - route-x2
     - as route-x1, and every macro moved in y by at most 24 nm so that its M4 pins sit on the M4 track grid
     - no DRT-0255 through 60% of the first iteration (9,695 ordinary markers left for the later iterations),
       past the 20% where route-1 and route-x1 had stopped; the run was ended there

The macros' pin offsets from the M4 track grid were 5, 14, 23 and 32 nm for the regfile banks in each column, 13 and
23 nm for the pull queue banks and 24 nm for the replay banks. The banks that failed in route-x1 are exactly the regfile
banks of the second bitmap column and the pacer column whose pins were 14 to 32 nm off track.

route-x1 removes straps that also feed the rails, so its grid is not a valid one; it only shows that the replay bank's
failures come from the strap pair at its pin edge. The next floorplan therefore places every macro with its pins on
the M4 track grid, and the grid keeps its M5 straps and rail via stacks a few micrometres away from each pin edge,
which the floorplan check will hold. Clock tree synthesis and routing follow from that placement.
