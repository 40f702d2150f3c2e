=====================================================================
Release 2.1's views: output load in the models (views21a, views21b)
=====================================================================

Release 2.1's hand-off models were up to 21.5 ps optimistic in output hold
at SS and 19.8 ps at FF (scan_out[13]) in the views' top-level session. The
cause is in the views, not the layout. The models' clock-to-output table
followed the load slope of the last cell's own Liberty table, while the
block's pin, 100 um of port wire away from that cell on average, moves
about ten times as much with load. The views now write each output's table from
the block's own timing at the pin over six loads, and the session agrees
with the flat block within 0.2 ps at every output. The session is now a
check of ``make views`` and fails above 2 ps.

Both runs rebuilt the views from run full21e's routed database and flow
results, read only, into a folder of their own:

* views21a: the scripts of commit 7084612, whose views are those of run
  full21e figure for figure (ports tables, models and session equal).
* views21b: the same with the corrected scripts/views_corner.tcl and
  scripts/derate_model.py.

Each was built with::

   make -j3 views-build PD_VIEWS=<folder> PD_VIEW_THREADS=4 \
     'PD_ORFS_FINAL=$(PD_ORFS) LOG_DIR=<folder of logs>'

``views-build`` builds from the routed database as it stands, and
``LOG_DIR`` keeps the corner sessions' logs out of the release's flow
folder. views21a took 9.7 minutes and views21b 14.0 minutes on a machine
shared with other runs. The six loads, each read with the parasitics again,
take about 2.5 minutes a corner.

The load sweep is scripts/load_sweep.tcl, run with sta on a views folder::

   SWEEP_CORNER=SS SWEEP_VIEWS=<folder> SWEEP_OUT=<work folder> sta -no_init -no_splash -exit scripts/load_sweep.tcl

It times pred_data[0] and scan_out[13] at 0, 5 and 20 fF four ways, each at
the same load on the pin: the block's own timing (netlist, corner SPEF and
func.sdc without drivers and port delays, as scripts/views_corner.tcl), the
models' tables, and the top-level session's model and flat runs with the
load added on the top net beside the session's capture register. The
register's data pin adds 0.52 fF at SS and 0.62 fF at FF to every load. The
sweep fails when an arrival does not grow with the load.

Cause
-----

Three ways of reading the load were looked at.

* The block's own timing moves with the load only when the parasitics are
  read after the load is set. A ``set_load`` after the timer has reduced the
  port net's parasitics is timed on the old load. With the parasitics read
  once, scan_out[13] arrives at 617.0 ps (early, rising, SS) at 0, 5 and
  20 fF. Read after each load, it arrives at 593.1, 617.0 and 687.7 ps.
  Release 1.0.1's note that the block gives the same arrival from 0 to 20 fF
  was this. scripts/views_corner.tcl reads the parasitics after func.sdc, so
  its figures at 5 fF were right.
* write_timing_model writes for each output the table of the last cell on
  the port net, shifted to the arrival at its input and indexed by the
  lumped load of the whole net. scripts/derate_model.py kept its shape and
  moved it to the block's figure at 5 fF. For scan_out[13] the last cell is
  wire6537, about 200 um from its pin. Its table moves 0.45 ps/fF in late
  arrival, but the pin moves 5.3 ps/fF. The cell's own output moves by only
  0.3 ps from 0 to 5 fF, and the port wire's delay carries the rest.
* Both runs of the top-level session are right. The model run gives the
  model's table at each load within 0.2 ps, and the flat run the block's
  own timing within 0.4 ps. The session loads each block output with a
  register's data pin (0.52 fF at SS), so it read the models 4.5 fF below
  the load they were anchored at.

Views21a at SS, early arrival and transition at the pin in ps, rising edge
(sweep of views21a):

====================  =====  ================  ================  ================  ================
port                  load   block             model's table     top, model run    top, flat run
====================  =====  ================  ================  ================  ================
pred_data[0]          0      477.9 / 98.7      479.3 / 105.7     479.1 / 105.7     477.7 / 98.7
pred_data[0]          5      491.5 / 135.2     491.4 / 134.4     491.2 / 134.4     491.3 / 135.2
pred_data[0]          20     531.6 / 244.1     527.6 / 221.0     527.5 / 221.0     531.4 / 244.1
scan_out[13]          0      595.7 / 285.9     615.1 / 351.3     615.0 / 351.3     595.3 / 285.9
scan_out[13]          5      619.5 / 363.9     617.2 / 356.2     617.2 / 356.2     619.1 / 363.9
scan_out[13]          20     690.2 / 597.4     623.4 / 371.0     623.4 / 371.0     689.8 / 597.4
====================  =====  ================  ================  ================  ================

At FF the same table gives scan_out[13] 395.1, 418.3 and 487.3 ps in the
block and 414.5, 415.5 and 418.4 ps in the model. The session's model less
flat slack for scan_out[13] at SS was +21.5 ps in hold at 0 fF, -2.1 ps at
5 fF and -71.9 ps at 20 fF. In setup it was -26.8, +3.1 and +92.2 ps, so the
same models turn optimistic in setup as soon as the top adds a few
femtofarads.

Fix
---

* scripts/views_corner.tcl times every output at 0, 2, 5, 10, 20 and 50 fF
  under the sign-off derates, reads the parasitics after each load, and
  puts each port's own load back afterwards. It writes the figures as rows
  of condition ``signoff/<fF>`` in the port table.
* scripts/derate_model.py writes each output's arrival and transition
  tables from those rows, indexed by the load plus the pin's capacitance,
  since a timer reads the table there (checked in the sweep: the model run
  equals the table). It fails when an arrival or a transition does not grow
  with the load, and when the sweep does not hold the figure at 5 fF.
  Outside the loads measured a timer extrapolates from the last two points.
* scripts/compare_views.py already held the models at every measured point.
  It now holds 560 output rows a model and corner in place of 80, and every
  one is within 0.01 ps.
* scripts/top_session.tcl judges at 2.0 ps (see Check below) and takes an
  extra load on some outputs (``TOP_LOAD``, ``TOP_LOAD_PORTS``). The model
  run sets it as the top net's wire capacitance. The flat run writes it into
  the top's SPEF at the register's data pin, since a net with parasitics
  does not take ``set_load``.
* scripts/load_sweep.tcl is the sweep above and replaces the older probe of
  one output at SS.

The inputs are unchanged. Every row of the port tables other than the new
ones, and write_timing_model's own tables, are equal in views21a and
views21b.

Results
-------

Load sweep of views21b, early arrival and transition at the pin in ps,
rising edge:

====================  =====  ================  ================  ================  ================
port                  load   block             model's table     top, model run    top, flat run
====================  =====  ================  ================  ================  ================
pred_data[0]          0      477.9 / 98.7      477.9 / 98.5      477.7 / 98.5      477.7 / 98.7
pred_data[0]          5      491.5 / 135.2     491.5 / 135.2     491.3 / 135.2     491.3 / 135.2
pred_data[0]          20     531.6 / 244.1     531.6 / 244.1     531.4 / 244.1     531.4 / 244.1
scan_out[13]          0      595.7 / 285.9     595.6 / 285.9     595.3 / 285.9     595.3 / 285.9
scan_out[13]          5      619.5 / 363.9     619.5 / 363.8     619.1 / 363.8     619.1 / 363.9
scan_out[13]          20     690.2 / 597.4     690.2 / 597.4     689.8 / 597.4     689.8 / 597.4
====================  =====  ================  ================  ================  ================

The late arrivals, the falling edge and FF agree as closely. At FF
scan_out[13] arrives at 395.1, 418.3 and 487.3 ps in the block and in the
model's table, and at 394.9, 418.0 and 487.0 ps in both runs of the
session. The model less flat slack of both ports at 0, 5 and 20 fF lies
between -0.09 and +0.10 ps at SS and between -0.04 and +0.04 ps at FF.

The top-level session, model less flat slack, worst optimism of each class
(positive is optimistic):

============  ======================  ======================  =====================  =====================
class         views21a, SS            views21a, FF            views21b, SS           views21b, FF
============  ======================  ======================  =====================  =====================
input hold    -5.49 ring_in           -1.58 desc_data[4]      -5.49 ring_in          -1.58 desc_data[4]
input setup   +0.46 scan_in[11]       +0.01 scan_in[14]       +0.46 scan_in[11]      +0.01 scan_in[14]
output hold   +21.47 scan_out[13]     +19.77 scan_out[13]     +0.07 scan_out[11]     +0.03 pred_data[9]
output setup  -0.77 desc_ready        -0.41 pred_data[17]     +0.14 scan_out[6]      +0.18 scan_out[6]
============  ======================  ======================  =====================  =====================

In views21a 17 output holds at SS and 25 at FF were more than 2 ps
optimistic. The worst pessimism in output setup went from -26.79 ps to
-0.12 ps at SS (-25.40 to -0.04 ps at FF). compare_views and compare_abstract
pass on both.

Split of the 21.5 and 19.8 ps
-----------------------------

At scan_out[13] the model's early arrival was 19.7 ps later than the flat
block's at SS (615.0 against 595.3 ps, rising) and 19.6 ps later at FF. The
rest, about 1.7 ps at SS and 0.2 ps at FF, is the top register's hold time,
read with the model's transition of 351 ps against 286 ps in the flat run.

Both parts come from the load handling, and all of it goes with the
corrected tables: at the session's load the model now agrees with the flat
block within 0.1 ps. The port wire is what made the load handling matter.
Between 0.5 and 5.5 fF the pin of scan_out[13] moves 23.8 ps at SS, of
which 0.3 ps at the last cell's output and 23.5 ps in the port wire, while
the last cell's table moved 2.1 ps. At pred_data[0], whose buffer is 57 um
from its pin, the pin moves 13.6 ps, the cell's output 8.3 ps, and the old
model was 1.4 ps optimistic. The wire also leaves a part that a Liberty pin
cannot carry. A top wire with resistance of its own would meet the port
wire's, where the model offers one table at a lumped load. The session's
top wires have no resistance, so it does not show that part.

Release 2.2's buffers at their pins remain needed. The corrected models now
show the port wire's cost at the pin: scan_out[13]'s late arrival moves
5.3 ps/fF and its transition is 286 ps at no load and 597 ps at 20 fF at SS. The 2 ps bar no
longer depends on the move.

Check
-----

``make views-build`` runs the session at SS and FF and ends with ``rc=1``
when it fails. On views21a, with the corrected scripts/top_session.tcl, it
fails and make exits with status 2. The end of each corner in its log
(``<folder>`` stands for the views folder)::

   top SS: FAIL, optimistic by more than 2.0 ps at scan_out[9] output hold: model slack 559.48 ps, flat slack 547.80 ps, model less flat +11.68 ps
   top SS: FAIL, optimistic by more than 2.0 ps at scan_out[13] output hold: model slack 609.55 ps, flat slack 588.08 ps, model less flat +21.47 ps
   top SS: FAIL, 17 port checks with the model more than 2.0 ps optimistic (table <folder>/work/top_SS/comparison.tsv)
   top FF: FAIL, optimistic by more than 2.0 ps at scan_out[9] output hold: model slack 371.88 ps, flat slack 357.29 ps, model less flat +14.59 ps
   top FF: FAIL, optimistic by more than 2.0 ps at scan_out[13] output hold: model slack 415.44 ps, flat slack 395.67 ps, model less flat +19.77 ps
   top FF: FAIL, 25 port checks with the model more than 2.0 ps optimistic (table <folder>/work/top_FF/comparison.tsv)
   make: *** [flow/flow.mk:190: views-build] Error 1

On views21b it passes and make exits with status 0::

   top SS: PASS, every block port timed in both sessions, none with the model more than 2.0 ps optimistic (table <folder>/work/top_SS/comparison.tsv)
   top FF: PASS, every block port timed in both sessions, none with the model more than 2.0 ps optimistic (table <folder>/work/top_FF/comparison.tsv)

The sweep fails on load-blind timing. With the parasitics read once
(``SWEEP_READ_AGAIN=0``) on views21b at SS it fails on 16 arrivals of the
block's own timing, the first of them::

   load sweep SS: FAIL, block: late rise arrival of pred_data[0] is 565.166 ps at 5 fF, not later than 565.166 ps at 0 fF
   load sweep SS: FAIL, block: late rise arrival of pred_data[0] is 565.136 ps at 20 fF, not later than 565.166 ps at 5 fF

scripts/derate_model.py fails on a port table in which scan_out[13]'s rows
at every load were set to its figure at 5 fF::

   derate_model SS: FAIL, late: the output of scan_out[13] (rise) does not grow with the load: 709.4 ps at 0 fF, 709.4 ps at 2 fF, 709.4 ps at 5 fF, 709.4 ps at 10 fF, 709.4 ps at 20 fF, 709.4 ps at 50 fF

Open
----

* The session has no top wire with resistance, so the part of the port
  wire that a lumped model cannot carry is not measured.
* The session runs at SS and FF only, as before. TT's models are built and
  compared with the block but not timed at a top.
* scripts/compare_releases.py fails on rows in one table only, so it fails
  against release 2.1's and older views, which have no rows by load.
* Input hold in the session stays pessimistic (-5.49 ps at ring_in, SS) and
  was not looked at.
* The integration notes and the README still say that the session reports
  its difference without judging it.
