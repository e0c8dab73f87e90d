=======================================
mem-1: the detailed router's memory
=======================================

route-4's detailed routing peaked at 46.1 GB on a machine of 47. Its first pass grew from 3.6 GB
after track assignment to 40 GB, and the later passes stayed there::

    Completing 10% with 0 violations.
    elapsed time = 00:02:29, memory = 18755.81 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:04:22, memory = 30014.30 (MB).
    ...
    [INFO DRT-0267] cpu time = 06:39:30, elapsed time = 00:32:52, memory = 39777.70 (MB), peak = 42564.56 (MB)

Earlier, run scan-1 had found about the same memory at a tenth of the first pass on 8 threads as on
14 (18 against 19 GB), so the thread count is not the cause. We suspected the allocator, whose
arenas, one for each thread, can keep freed memory, and repeated route-4's detailed routing from
its global-route database on 14 threads (scratch folders, ``make do-5_2_route`` of the flow):

.. list-table::
   :header-rows: 1

   * - Allocator
     - Pin access
     - First pass at 10%
     - First pass at 20%
   * - glibc (route-4, alone on the machine)
     - 7.7 min, 105 CPU-min
     - 2.5 min, 18.8 GB
     - 4.4 min, 30.0 GB
   * - glibc with MALLOC_ARENA_MAX=2
     - not finished after 24 min, a sixth of its groups done
     - not reached
     - not reached
   * - jemalloc (LD_PRELOAD), beside the next run's synthesis
     - 6.0 min, 61 CPU-min
     - 3.7 min, 17.5 GB
     - 6.2 min, 28.4 GB

Two arenas serialized the threads' allocations and stalled pin access. jemalloc, which returns
freed memory to the system, held 5% less, so the memory is held by the router itself and not
lost to the allocator. Both trials were stopped at that point. The memory rises fastest at the
start of the pass and levels off near 40 GB whatever the thread count, which fits the router
keeping a whole batch of workers' data alive at once, but we have not read its source to confirm
that, and found no setting of ``detailed_route`` that bounds it.

Outcome
=======

The flow keeps glibc and 14 threads, and detailed routing still runs alone on the machine. The
peak stays at about 46 GB, over the 40 GB aim. This is open.
