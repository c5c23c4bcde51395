===========================
ECO on the routed database
===========================

The ECO stage (``flow/eco.tcl``) repairs timing on the routed database and
routes again only what the repair touched. On the top's routed database of
commit ``2a7f6ac`` its detailed route stood at 811,330 violations at 30% of
the first iteration, against 5,403 in the first route, and was stopped.

Cause
=====

We took the routed engine of the rebuild at commit ``eb286cd`` (no
violation) and ran the router on copies of it, four threads, first
iteration only unless noted:

.. list-table::
   :header-rows: 1

   * - run
     - before the detailed route
     - violations at 30% of iteration 0
   * - t2
     - nothing
     - 35 (71 at its end)
   * - t3
     - ``global_route -start_incremental`` and ``-end_incremental``
     - 35
   * - t5
     - ``extract_parasitics``
     - 286,639
   * - t4
     - the ECO stage as committed, 4 hold buffers added
     - 286,757

Extraction drops the router's patches from the database that it reads
(``flow/finish.tcl`` already wrote its database ahead of extraction for that
reason), and the detailed route that followed in the same session saw every
block of the design in violation. The stage now reads the parasitics from a
SPEF written by a session of its own (``flow/extract.tcl``), and leaves the
timing of the new wires to the finishing stage's extraction.

With that, the same four hold buffers (t6, two threads) gave 234
violations after the first iteration and 73 after the second, and the
third stopped with ``DRT-1231`` (a pin without an access point) on the scan
enable pin of ``u_mbist.fail_address[26]``, a flop 20 um from the nearest
new buffer, on a net the repair had not touched. Destroying that net's
wires and routing again (t7) stopped at the same pin in the same iteration;
so did a run whose new cells kept a site clear on each side (t8, 173 and
then 73 violations). The stage, as committed at ``3882215``, destroys the
wires of every net on the cells within 3 um of such a pin and routes
again, up to four times. On the engine (t9, two threads) the first retry
destroyed 277 nets, read 576 and 166 violations in its first two
iterations, and stopped in the third with ``DRT-1231`` on another scan
enable pin (``g_lane[0].u_lane.result_valid``, 343 nets destroyed for the
next try). Every pin named so far is a scan enable pin on the scan enable
tree. Each try costs a route from the first iteration (about 25 minutes
on the engine at two threads).

Not resolved: the stage stays off for the top (``TOP_ECO``), and the
top's last misses wait for flow changes ahead of the route.
