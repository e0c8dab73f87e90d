====================================================================
heap-1: where the detailed router's first pass keeps its memory
====================================================================

Release 1.0's detailed routing peaks at about 45 GB in its first pass (route-8: 44.9 GB for the
whole run, 42.5 GB at the end of the first pass). Runs mem-1 and eco-3 showed that the rise does
not follow the thread count, the allocator or the guides. This time we profiled the router's heap
with heaptrack to see which objects hold the memory. The design and the flow are unchanged.

What was run
============

We copied route-8's ``5_1_grt.odb`` and ``5_1_grt.sdc`` into a scratch folder and ran the flow's
``do-5_2_route`` on them with ``flow/backend.mk``, on 4 threads in place of 14. The router got
the same command as in route-8 (``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``, no
seed, M2 to M7). Its log matches route-8's line for line up to the first pass, apart from paths
and the figures of ``DRT-0267``.

In the first attempt heaptrack ran under the whole step. Pin access then used about 1.3 of its 4
cores, and 14 minutes into its groups it still had not reported the first 10,000 of 62,653. We
stopped it after 24 minutes. In the second attempt the router ran plain through pin access (10 min
5 s, 1,963 MB against route-8's 1,971 MB). heaptrack was attached (``heaptrack -p``) when track
assignment started, so the profile covers track assignment, routing data preparation and the first
pass. The 2.3 GB that the router held before track assignment is not in the profile.

Under heaptrack the first pass was slow, because ``heaptrack_interpret`` took a full core and the
machine was shared. It started 214 route boxes in 41 minutes. We stopped the router at that point
to stay within the time allowed, at 12,180 MB resident. That is about 6% of the pass, short of both
the 10% mark and the 26 GB limit::

    [INFO DRT-0267] cpu time = 00:03:38, elapsed time = 00:02:52, memory = 3914.47 (MB), peak = 3913.59 (MB)
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
    Command terminated by signal 9

heaptrack_print's summary of the profile::

    calls to allocation functions: 3623361424 (1375031/s)
    peak heap memory consumption: 9.28G
    peak RSS (including heaptrack overhead): 12.77G

We counted the route boxes started from the allocations made once per box in
``FlexGridGraph::initGrids``. Memory below is in the router's MB (2^20 bytes).

What holds the memory
=====================

The first pass divides the die into route boxes of 7 by 7 gcells, the router's default. The gcell
grid is 522 by 329 at 0.57 um, which gives 3,525 boxes. route-8's growth per box agrees with the
profile's only for about this count. Each box builds a grid graph for its maze search and its own
DRC engine (``drt::FlexGCWorker``). Judging by its function names, the engine holds every shape in
and around the box as polygons, edges, corners and maximal rectangles, in a region query of its
own. The grid graph is mostly freed when the box is finished. The DRC engine is not, and nor is a
smaller part of the grid graph. The whole growth comes from these two:

.. list-table::
   :header-rows: 1

   * - Held at the profile's peak (MB)
     - 27 boxes
     - 75 boxes
     - 214 boxes
     - Per box
   * - DRC engine, ``FlexGCWorker::Impl::init`` and its region query
     - 573
     - 2,189
     - 7,077
     - 34.8
   * - grid graph, part kept (``FlexGridGraph::initGrids``)
     - 88
     - 261
     - 764
     - 3.6
   * - grid graph of the boxes being routed
     - 635
     - 644
     - 644
     - 0
   * - nets and maze search of the boxes
     - 12
     - 17
     - 35
     - 0.1
   * - routing data preparation, track assignment
     - 332
     - 332
     - 332
     - 0
   * - everything in the profile
     - 1,639
     - 3,443
     - 8,852
     - 38.6

At most 4 boxes run at a time, yet the DRC engines grow with every box started while the running
boxes' grid graphs stay at 644 MB (about 160 MB each). So each finished box keeps its DRC engine.
The largest sites, with the stack they share::

    2156 MB  drt::FlexGCWorker::Impl::initNet_pins_polygonEdges_helper_outer
    1648 MB  drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper
    1040 MB  drt::FlexGCWorker::Impl::initNet_pins_polygon
     961 MB  drt::FlexGCWorker::Impl::initDesign
     722 MB  drt::FlexGCWorkerRegionQuery::Impl::init
     370 MB  drt::FlexGCWorker::Impl::initNet_pins_maxRectangles

      drt::FlexGCWorker::Impl::init(drt::frDesign const*)
      drt::FlexDRWorker::init(drt::frDesign const*)
      drt::FlexDRWorker::main(drt::frDesign*)
      GOMP_parallel
      drt::FlexDR::processWorkersBatch(std::vector<>&, drt::FlexDR::IterationProgress&)
      drt::FlexDR::optimizationFlow(drt::FlexDR::SearchRepairArgs const&, drt::FlexDR::IterationProgress&)
      drt::FlexDR::searchRepair(drt::FlexDR::SearchRepairArgs const&)

The innermost frame of almost every allocation is an unnamed function of the stripped binary,
most likely its ``operator new``, so the figures above are summed by the nearest named caller.
Guides, nets and the maze search hardly appear. ``FlexDRWorker::initNet`` holds 0.03 MB per box,
in line with eco-3, where 419 guides needed as much memory as a million.

The router works through the boxes in batches and ends a batch as a whole
(``FlexDR::processWorkersBatch``, then ``FlexDR::endWorkersBatch``). route-8's log shows four
batches in the first pass, because the violation count changes only between 20 and 30%, 50 and 60%,
70 and 80%, and at 100%. That fits boxes taken every other one in x and y over the whole die. The
batches then hold 912, 874, 888 and 851 boxes, and they end at 25.9, 50.7, 75.9 and 100% of the
pass. The first batch therefore keeps 912 DRC engines at once, spread evenly over the die. This
gives a fair account of route-8:

.. list-table::
   :header-rows: 1

   * - First pass
     - route-8, 14 threads
     - heap-1, 4 threads
   * - memory at its start
     - 3,908 MB
     - 3,915 MB
   * - growth per box started
     - 41.2 MB to 10% (353 boxes), 37.2 MB to 20% (705)
     - 38.6 MB from 27 to 214 boxes
   * - end of the first batch
     - peak 42,506 MB
     - 3,908 + 912 x 38.6 + 14 x 160, about 41,300 MB expected

The growth per box does not depend on the thread count. Threads add only the grid graphs of the
boxes being routed, about 0.6 GB on 4 threads and 2.2 GB on 14. jemalloc could not help (run
mem-1), because the memory is held by live objects. After the first batch, route-8's memory stays
between 34 and 41 GB, since each batch's engines are freed at its end and reused by the next batch.

What might reduce it
====================

The memory at the end of a batch is the number of boxes in the batch times the shapes that each
DRC engine copies. No setting of the flow bounds either of them:

- ``detailed_route`` has no option for the box size or the batch size, so ``DETAILED_ROUTE_ARGS``
  cannot reach them. Its via and access options (``-via_in_pin_*``, ``-disable_via_gen``) govern
  pin access and via choice rather than the shapes a box copies, and were not tried.
- The thread count moves only the 0.6 to 2.2 GB of running grid graphs.
- Guides and their expansion hardly show in the profile. Whether the routing layers (M2 to M7)
  limit what an engine loads could not be told from it.
- The gcell grid comes from global routing. Larger gcells give fewer and larger boxes, but a batch
  still spans the die. Whether the total falls depends on the margin that each engine adds around
  its box, which we could not measure.

The shapes themselves could be reduced. The router's region query holds 8.95 million shapes
(``DRT-0033``). Of these, 4.00 million are the V1 cuts that join the M1 and M2 rails of the power
grid (1,999,680 on VDD, 2,003,095 on VSS, 91% of all V1 shapes), another 1.15 million are V7 and V8
cuts of the grid, and 2.68 million are on M1. The DRC engine's large sites build objects for each
polygon (edges, corners, maximal rectangles), so the rail vias are probably the biggest single
class of what each box copies. Fewer
V1 cuts along the rails (a larger cut pitch where the grid joins M1 to M2) is the first change to
try in a later release. It changes the grid and its IR drop (1.98% on the worst rail in route-8)
and needs its own check. The M3 stubs of the grid (13,359 and 13,381 wires) are 0.3% of the shapes
and cannot matter. A lasting fix inside the router would free each box's DRC engine once the box is
routed, or end batches after a bounded number of boxes. Neither is a setting of this build.

Not checked
===========

- The box size of 7 gcells and the batch order come from the router's log and symbol names, not
  from its source.
- The 10% and 20% marks were not reached. The profile stops at 214 of 912 boxes of the first
  batch, and the release at the end of a batch is inferred from route-8's log.
- The 2.3 GB held before track assignment was not profiled.
- How a DRC engine's memory splits between layers and nets (cell pins, rail vias, upper grid vias)
  was not measured, and we do not know whether it loads layers above M7. A copy of the database
  with thinned V1 arrays, routed to the same number of boxes, would answer the first question.
- No setting was changed or tried.

1.0's routing is unchanged. The flow and the design were not touched, and the router was stopped
before it wrote a database.
