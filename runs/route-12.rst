=====================================================================================
route-12: whole make signoff at cdf9f59, stopped in release 1.0's detailed routing
=====================================================================================

We started ``make signoff RECORD=--record`` from a clean clone of cdf9f59 in a scratch folder
outside the repository at 19:09, on a machine that had been replaced since route-11, with an empty
build folder. It was the first whole run of the order that holds the grade's sign-off back until
the ECO branch has ended. We stopped it at 21:46, in the fourth iteration of release 1.0's detailed
router, because at the speed it showed the whole run would have ended long after the session's
last landing point, and the machine was needed for release 1.3's flow.

The netlist of release 1.0 was route-8's byte for byte (md5 5c7505cb...), and the grade's netlist
differs from a later synthesis at ee8e74c only in its ``src`` attributes. Every stage took about
twice as long as in route-11. Nothing else heavy ran beside the flows, except release 1.3's
synthesis (19:57 to 20:08) and bench builds of a few minutes before 20:35.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11
     - route-12
   * - synthesis (``1_2_yosys``), each flow
     - about 3 min
     - 4 min 11 s and 4 min 4 s
   * - placement, both flows side by side
     - about 17 min
     - 28 min (global placement 10 min 30 s)
   * - clock tree
     - about 4 min
     - 7 min 8 s (1.0), 8 min 15 s (grade)
   * - global routing
     - 12 to 14 min
     - 27 min 14 s (1.0), 29 min 26 s (grade)
   * - 1.0 detailed routing
     - 38 min 45 s, whole
     - pin access 7 min 57 s, then iterations of 29 min 11 s, 30 min 21 s and 13 min 3 s (16,658,
       2,242 and 1,320 violations); stopped in the fourth, 1 h 16 min after it began

The router's peak was 45,108 MB in its second iteration, and the machine's use peaked at 45,783 MB
(21:25), as before. The global router used 4.7 cores on average (7,550 s of CPU in 1,634 s).
The processor reads as a 2.0 GHz Xeon.

At this speed a whole run of the three releases would take about eight hours, so one whole run from
a clean clone that ends with status 0 is still to be made. Nothing in the run failed before it
was stopped. The stage times are from the flows' logs in the scratch folder, which was not kept.
