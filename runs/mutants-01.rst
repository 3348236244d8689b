Mutants at 2 columns
====================

The sign-off command's mutant check ran on both levels after the bench was
brought to 2 columns, with ``--only mutants``, one level at a time. The
top level took 616 s and the lane 544 s.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - bar
   * - ``cpr_top``
     - 26 of 30
     - 18 of 20
     - 26 of 30, 14 of 20
   * - ``cpr_lane``
     - 28 of 30
     - 17 of 20
     - 26 of 30, 14 of 20

Before the last round of bench changes the lane caught 27 of 30. Playing
offsets_a again at a threshold of 128, where every detection and hit scores
exactly 128, caught a stuck window bit in column 1 of ``correlator_column``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - place
     - change
     - why it survives
   * - top
     - ``popcount_128.sv:19``, lane 0, column 1, offset 4
     - adder bit stuck at 1
     - no case makes a decision on that column at offset 4 on lane 0
   * - top
     - ``correlator_column.sv:45``, lane 2, column 1, offset 5
     - window bit 125 stuck at 0
     - the bit already agrees in every decision the cases make there
   * - top
     - ``deskew_mbist.sv:70``, deskew 3
     - mismatch bit 0 stuck at 0
     - the macro models never fail, so a compare can only pass
   * - top
     - ``lane_mbist.sv``, lane 1
     - ``compare_clear`` stuck at 0
     - as above, no fail flag is ever set to clear
   * - top
     - ``lane_registers.sv:100``
     - return to idle inverted
     - with legal reset lengths only one cycle of latency changes
   * - top, lane
     - ``acquisition_control.sv:204``
     - reset of ``tag_score`` lost
     - any reset of legal length flushes the six-stage pipeline
   * - lane
     - ``cpr_sram_256x64.sv:11``, macro 2
     - enable stuck at 1
     - only adds idle reads that nothing uses
   * - lane
     - ``acquisition_control.sv:203``
     - ``tag_word`` bits
     - only changes when a hold raised during a gap is seen, which the
       specification leaves free
   * - lane
     - ``acquisition_control.sv:408``
     - ``frame_step`` loaded every cycle
     - differs only for a detection on the last word of a window, which no
       case has

The MBIST survivors need a memory model that can be made to fail, which
the bench does not have yet.
