Placement of both levels
========================

Both levels are taken through synthesis, floorplan and global placement by the project's flow (``make
channel-place channel-modes top-place top-modes``) and timed at the slow corner (1.08 V, 125 C) with
ideal clocks, 5% OCV derates and 300 ps of setup uncertainty. Scan, clock trees and timing repair are
not in yet. The top reads the partition through views written from the partition's floorplan database,
so its figures are estimates. Hold is not repaired before the clock tree and is not judged here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells placed
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Worst path
   * - bbm_channel, 860 um, ``PAGES_PER_DIE`` = 2
     - first integrated RTL
     - 11,951
     - +1.774
     - 0
     - CLK_FL reset tree to the sequencer (recovery)
   * - bbm_channel, 1,065 um, ``PAGES_PER_DIE`` = 4
     - 69ad535
     - 18,206
     - +0.005
     - 0
     - ``cmt_count`` through the fail-report select to ``fail_block``
   * - bbm_top
     - 69ad535
     - 19,918
     - -1.30
     - 
     - ``dma_lpn`` through the admission compare to ``dma_ready``
   * - bbm_top
     - 24229d0
     - 24,724
     - -0.412
     - -18.77
     - ``i1_valid`` through slot reuse to every record register
   * - bbm_channel
     - 6e2df84
     - 16,161
     - +0.896
     - 0
     - 
   * - bbm_top
     - 6e2df84
     - 23,766
     - +0.488
     - 0
     - engine LPN to ``older_seen_last`` in ``commit_order``

Diagnosis and fixes
-------------------

The first top placement missed by 1.30 ns on the DMA input paths. The intake decided admission from
``dma_lpn`` itself, so a 4.0 ns input budget ran through the compare with every refetch record into the
``dma_ready`` register. The ordering rules already ask for a decision from the registered LPN, and
commit d809fe5 moved it there, at the cost of a second idle cycle per page on the link.

The record table then grew to sixteen records with slot reuse (runs/bench_records.rst), and the worst
paths moved into ``commit_order``: the record-in-pipeline flags feeding slot reuse, the refetch request
select, the range taken from a partition, and the range wait of the engine. Commit 6e2df84 registers
each of them (registered pipeline flags, a registered slot pick, a request buffer beside the records,
the taken range applied one cycle after ``rf_ready``, and the block compare done as the LPN enters I0).
In the partition, the oldest waiting fail is now found from a registered table of allocation order
instead of sequence numbers less ``cmt_count`` (commit 28a3be3). No change adds a cycle to the redirect
loop, which stays at 11 of 14 cycles, and every bench run passes.

What is left
------------

The global placer puts the sixteen refetch records east of the keep-out, far from the intake at the
west, which made the admission and request paths swing by more than 1 ns between runs. No placement
fence holds them to the map region yet. Placement left some long nets with slews over 2 ns, so the
transition limit is not yet enforced before repair. These are for the first full pass with clock trees
and repair.

.. image:: bbm_channel_place.png
