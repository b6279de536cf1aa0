Number of BCH lanes
===================

The requirements accept one to three BCH decode lanes once trial synthesis
gives the area, and ask for about 50,000 instances. The whole bank was
synthesized three times at 943 ps with the same script, changing only
``BCH_LANES``. Three lanes also take the response queue from 8 to 12 slots,
because a weak sector then holds its slot for 12 cycles at three sectors every
four cycles.

.. list-table::
   :header-rows: 1

   * - ``BCH_LANES``
     - Cells after synthesis
     - Weak sector every
   * - 1
     - 44,640
     - 4 cycles
   * - 2
     - 47,735
     - 2 cycles
   * - 3
     - 57,042
     - 1.33 cycles

Two lanes come nearest the planned size and were kept. The testbench measured
2,059 cycles for a stream of 1,024 weak sectors with two lanes, 1.005 times
4/N.
