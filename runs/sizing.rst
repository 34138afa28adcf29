.. ============================================================================
.. sizing.rst   Run record of the first synthesis and the depth choice
.. ============================================================================

==================
Run Record: Sizing
==================

1  Run
======

The first synthesis ran ``make synth`` at ``RETURN_DEPTH`` 2 on the RTL of
commit 4df8ed1, with Yosys through the ORFS engine on 8 threads. It took 77 to
113 s over the synthesis runs made so far. The summary report reads:

.. code-block:: text

   instances                     52584
   standard cells                52576
   flops                         13248
   macros                            8
   cell area um2                7446.2
   macro area um2              12108.3
   slvt share %                   22.5
   lvt share %                    28.8
   rvt share %                    48.6

The threshold voltage shares are of the synthesized cells.

2  Depth
========

``RETURN_DEPTH`` sets how many beat registers each core's return buffer has,
and each beat of depth adds about 2,128 flops and 2,200 cells over the eight
cores. The counts at the other depths follow from those per beat, as given
below.

========= ============== =========== =========================================
Depth     Instances      Flops       Hit latency
========= ============== =========== =========================================
1         about 50,400   about       5 cycles
                         11,100
2         52,584         13,248      6 cycles (bench ``workload`` run)
3         about 54,800   about       7 cycles
                         15,400
========= ============== =========== =========================================

Depth 2 is nearest the planned 52,000 synthesized instances and stays. The
bench ``workload`` run at depth 2 measured 128.0 bytes per cycle without bank
conflicts, 98.7 bytes per cycle with all eight cores hitting in uniformly
random banks, and a hit latency of 6 cycles. The return path never stalls, so
the depth sets the latency and not the rate. Depths 1 and 3 were neither
synthesized nor simulated.

3  Estimate
===========

The plan estimated 18,600 flops and 45,600 instances at depth 2. The run
gives fewer flops and more logic, as compared below.

============== ============ ============
Figure         Plan         Run
============== ============ ============
flops          18,600       13,248
instances      45,600       52,584
============== ============ ============

The placed block holds 61,813 instances, since placement adds 1,655 taps,
3,064 end caps and its buffers. The specification's outline and budgets are
derived from the figures of this run and of placement.
