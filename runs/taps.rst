taps: predictor order from the first synthesis
==============================================

The partition was synthesised by the flow's synthesis step (``make synth-lane``
settings, ASAP7 at the slow corner, hierarchical, before the scan swap) once for each
legal predictor order, with ``VERILOG_TOP_PARAMS`` set on the command line. The
counts are the cells of ``synth_stat.txt``, the two SRAMs included.

====  ======  =============
TAPS  Cells   Area (um2)
====  ======  =============
3     17,899  3,710
4     19,917  3,993
5     21,573  4,235
6     24,102  4,568
====  ======  =============

The planned size is 25,000 cells per partition, and six taps give the nearest count,
so ``TAPS`` defaults to 6 in ``wfc_lane``. The model (``model/wfc_model.py``), the
generated cases and the testbench's decoder follow the same value. The area column
includes the two SRAMs (1,375 um2 by the synthesis count).
