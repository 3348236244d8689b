Mutants after the RTL repairs
=============================

With the repaired RTL (commit ``cb817f4`` onwards) the sign-off command
draws a new set of mutants. On commit ``51da4d6`` the top's check caught 25
of 30, one short of the bar of 85%, and the lane's 28 of 30. Four checks
were added to the bench (commit ``925ea53``), each from a rule of the
documents and read at the ports, and the mutant check was run again with
``--only design,bench,coverage,mutants`` on each level.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - bar
   * - ``cpr_top``, before
     - 25 of 30
     - 16 of 20
     - 26 of 30, 14 of 20
   * - ``cpr_top``, now
     - 30 of 30
     - 16 of 20
     - 26 of 30, 14 of 20
   * - ``cpr_lane``, before
     - 28 of 30
     - 18 of 20
     - 26 of 30, 14 of 20
   * - ``cpr_lane``, now
     - 29 of 30
     - 18 of 20
     - 26 of 30, 14 of 20

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - check
     - mutants caught
   * - ``realign``
     - each lane in turn 114 to 118 cycles ahead of the others, with an idle
       cycle every 32 on all lanes, and two realigns whose restart comes
       when the early lane's marker is about 100 words old; no skew error
       and no lost frame
     - top 10 (``u_deskew1.marker_count[5]`` stuck at 1, which drops a
       held marker at 96 words)
   * - ``mbist``
     - eight runs of all 36 macros, with bit 0 of one byte stuck in every
       deskew macro (another byte each run, so every byte of every macro
       is taken) and one stuck bit in half the frame macros (the other
       half in the next run); the fail flags name exactly the faulty
       macros
     - top 11 (a deskew compare byte), top 12 (a lane's compare clear)
   * - ``offsets``
     - eight runs with each lane at another offset near rotation 3, at
       threshold 128 and miss limit 1; every lane locks on hypothesis 3 and
       keeps its lock with no loss
     - top 1 (a popcount bit), top 19 (a correlator window bit)
   * - ``gaps``
     - hold raised and lowered on every locked lane while the traffic
       pauses; LANE_STATUS and the frame sequence do not change
     - lane 28 (an acquisition tag)

The macro models hold read bits stuck through a fault hook in a package of
their own file, which is off unless the bench sets it, so every other bench
and the netlist runs see the models unchanged.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why no port shows it
   * - top 91 (control)
     - ``'!marker_write'`` stuck at 1 in the deskew's read pointer, lane 0
     - it matters only when a lane writes a new marker in a restart cycle
       while it still holds an earlier marker that the read has not taken;
       a held marker is dropped after 127 more words, and a lane's markers
       are at least 256 words apart
   * - top 99, 101 (control)
     - a lane's ``tag_release`` reset value or reset inverted
     - not studied yet
   * - top 104 (control)
     - the ring request synchronizer's output inverted as the condition of
       ``state <= IDLE`` in ``lane_registers``
     - not studied yet
   * - lane 17
     - a frame macro's chip enable stuck at 1
     - idle reads are never taken up, since the frame buffer samples read
       data only in the cycle after a request; an idle write lands on a
       word that was read 256 words before and is written again next
   * - lane 90 (control)
     - ``tag_word`` reset value inverted
     - ``locked`` clears with the same reset, and the tags flush within six
       cycles, before any detection can set it
   * - lane 95 (control)
     - ``frame_step`` loaded in every cycle, not only at a detection
     - at a detection it takes the same value, and frames that only hit do
       not use it

The reasons for 91, 17, 90 and 95 come from reading the RTL and from bench
runs on the mutated netlists, not from a proof. The twelve bench runs take
about 46 s together under load, over the 40 s that the sign-off command
advises, and the mutant check notes that this slows it.
