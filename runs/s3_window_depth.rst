..
   ----------------------------------------------------------------------
   s3_window_depth.rst
   Run S3, window depth
   ----------------------------------------------------------------------

====================
Run S3, window depth
====================

1 What was run
==============

The partition was synthesized with WINDOW_DEPTH at 12, the smallest depth
the specification accepts, on the sources of run P3, and the testbench's
workload run measured the column command rate.

2 Results
=========

Table 1 gives both depths.

.. table:: Table 1. Window depth against size and throughput

   =====  ============  ===============  ==============
   depth  logic cells   cell area (um2)  col_cmd_rate
   =====  ============  ===============  ==============
   16     35,930        5,119            0.950
   12     30,562        4,314            0.901
   =====  ============  ===============  ==============

3 Decision
==========

The depth stays at 16. The depth nearest the planned 24,000 cells is 12,
but it loses 5% of the column rate and fails the goal of 0.95, which must
not change with the depth. At 16 the rate sits on the goal, so the window
is what limits the workload: the specification's claim that 12 to 24 give
the same throughput does not hold for this scheduler yet. The partition is
35,930 logic cells against the plan's 24,000 and the ceiling of 48,000.
