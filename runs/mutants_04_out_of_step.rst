mutants_04, mutants_05, bench_01 and gatesim_01: both mutant draws and gatesim on the bench with cameras out of step
====================================================================================================================

Commit 72186a9 changed three of the twelve bench runs, and no run was added. Every scenario had streamed the four
cameras in step, so a command that named another camera's frame went unseen (review draw, all 12), and no run's
outcome at the pins depended on the filter's branch on a negative register (control 104). The specification now
has a section on cameras out of step, and the model's pixel stream can lay a stream on a grid of line slots with each
camera at its own phase, a late frame and a dropped frame. In-step streams come out of the generator byte for byte
as before.

- ``tracking`` runs seven frames instead of six. Cameras 1, 3 and 2 start their frames 1, 2 and 3 line slots after
  camera 0, camera 2 starts the frame of period 3 six slots later still (after that period's IMU word), and camera 1
  drops the frame of period 4. In the round at the end of period 4 the filter names frame 0 for camera 1's view
  where camera 0's frame number would give 1. The near-zero threshold is 2,000, between the views' decorrelated row
  moments (about 1,450 to 3,740), so two of the four views update their column alone (space 2 0x02 = 3, 0x00 = 9).
  A second landmark at (-2.0, -0.02, 2.0) m projects about 50 columns left of every image, so every prediction round
  skips its four views.
- ``late_prediction`` has camera 1 seven slots behind camera 0 and dropping the frame of period 2, so its
  prediction for frame 2 is measured in period 3.
- ``lane_overflow`` gains a frame in which the candidate slots 98 and 99 start rows in one column of a window that
  holds ``LANES`` + 1 rows, so the row dropped must be the one in the highest column (space 1 0x01 = 3).
- The bench waits for 0x07 to show a landmark request carried out before its next setup write, because a window
  commit made during the landmark program would be replaced by the next one.

Before the commit, each targeted mutant was written into a copy of the RTL outside the project and switched on by a
plusarg: the command frame with the view's bit 0 stuck at 0 and ``CC_R_NEG`` never true each failed ``tracking``, the
first at pose 6 and the second at four registers and pose 4, and the pair term of slots 98 and 99 failed
``lane_overflow`` (slot 52 read back, slot 99 missing). The same copies with no plusarg passed. Sign-off's lock,
design, bench and coverage checks passed on the commit's tree (run bench_01, ``signoff run signoff/lobelia_vio.toml
--only lock,design,bench,coverage -j 5 --out build/so_bench2``; a first start into ``build/so_bench`` failed the lock
check because the clone lacked the locked limits' new outline goal, and was stopped once the clone had it):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 90 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 96 s
   coverage lines pass 97.696 % (at least 90), 2671 of 2734 covered
   coverage branches pass 96.406 % (at least 90), 1073 of 1113 covered

All twelve runs also passed in the four-state simulator (``make -f tools/sim_tb.mk tb-poppy``), and the vision core's
own bench passed ``late_prediction`` and ``lane_overflow`` at ``LANES`` 4. The three changed runs are longer in
``pclk`` cycles: ``tracking`` 464,810 from 392,900, ``late_prediction`` 110,688 from 101,792 and ``lane_overflow``
65,192 from 50,712. Sign-off's note asks for 40 s of runs. The twelve took 77 s here, and the thirteen of
signoff_09 took 119 s, so the bench was over it before as well.

Survivors of the review draw
----------------------------

The review draw's survivors (run mutants_02, record signoff_07) that had not been analysed, at the places the check
names:

- all 14, ``fp_recip.sv:245``, ``step_low_6[0]`` stuck at 0 at the A input of ``{9'd0, step_low_6} + {step_high_6,
  10'd0}``. The B input is zero in bits 9 to 0, so bit 0 of the sum is A's bit 0 with no carry out of it, and only
  bits 44 to 26 of the sum are used. The mutant changes no output for any input. The proof did not end within the
  check's minute, we think because the cone holds the 26 by 10 bit multiplier. No run can see it.
- control 96, ``patch_scheduler.sv:222``, ``scan_candidates[98]`` inverted in the pair term of slots 98 and 99 in
  the tree that tells the scan whether a column holds more than one candidate. With exactly slots 98 and 99 in one
  column, the scan takes 98, moves to the higher columns and comes back for 99, so where the window holds more rows
  than lanes, 99 is dropped instead of the row in the highest column. With 99 alone in its column the scan loses
  one cycle. This is seen at the pins, and ``lane_overflow`` now has the case.
- control 103, ``template_store.sv:60``, ``fetch_slot[1:0] == b`` stuck at 1 in the bank's read enable, so every lane
  fetch also reads that bank. The extra read loads the bank's output register, which is never selected, because
  only the bank read in the cycle before is. What changes is that a capture's template row for that bank waits for a
  cycle with no fetch at all instead of none to its bank. Fetches come at most one a cycle and in short runs (a lane
  takes a new row at most every 8 pixels and holds at most three ahead), so the row is written a few cycles later,
  long before the camera's next line reaches the window, and the capture complete may leave a few cycles later. The
  interface leaves the order of entries of different slots free, so no run can see it.
- control 106, ``filter_tables.sv:278``, bit 2 of ``update_count`` forced to 1 in the cycle of an update's stop mark
  that sets a new longest update. Every update program has one start mark and one stop mark, and the start clears
  the count before any stop reads it, so space 2 0x03 never changes. No run can see it.

All 12 and control 104 were the targets of the new stimulus. All 17, all 28 and control 100 were analysed in
signoff_07 and are unchanged.

The draws
---------

mutants_04, the sign-off's own draw: ``signoff run signoff/lobelia_vio.toml --only mutants -j 5 --out
build/so_mut_default``, 05:21 to 05:56, on the clone's commit 34cb1e4, whose bench, model and cases are those of
72186a9.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2084 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The survivors are those of mutants_01 and signoff_09: all 1, 12, 17, 28 and 30, and control 99, 101, 104, 105 and
106. The five in the all-modules draw are read as unobservable under the interface (``signoff/pending``), and the
new stimulus reaches none of them. The control survivors of this draw were not analysed, since that bar is met.

mutants_05, the review draw: ``signoff run signoff/lobelia_vio.toml --only mutants --seed 1 -j 5 --out
build/so_mut_seed1``, on the same tree, 05:58 to 06:26.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1668 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``tracking`` caught all 12 and control 104, and ``lane_overflow`` caught control 96. The survivors are all 14, 17 and
28 and control 100, 103 and 106, each read above or in signoff_07 as unobservable at the pins of the RTL. Control 107
(the second write port's decode of register 18 stuck at 0) was proved equivalent and replaced. mutants_02 also had
one control mutant proved equivalent.

=========  ==========  ==================  ============  ============
Draw       Run         Bench of commit     All modules   Control
=========  ==========  ==================  ============  ============
default    mutants_01  a66958b             25 of 30      15 of 20
default    mutants_04  72186a9             25 of 30      15 of 20
--seed 1   mutants_02  f3bfe48             26 of 30      15 of 20
--seed 1   mutants_05  72186a9             27 of 30      17 of 20
=========  ==========  ==================  ============  ============

The bar is 26 of 30 and 14 of 20. The sign-off's draw still misses it by one, and no survivor of that draw can be
reached from the pins within the interface's rules.

gatesim_01: ``make eco THREADS=5`` built the synthesized and final netlists at commit 445706d (the floorplan of
place_09, before commit 62ac806 kept the port buffers) from 06:33 to 06:46. Then ``signoff run
signoff/lobelia_vio.toml --only gatesim -j 5 --out build/so_gatesim`` ran every bench run on both netlists from
three random starts and from all ones, 06:48 to 08:02:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4436 s

So the three changed runs pass on the netlists too. The layout of that build was not signed off, and no other
check ran on it.

What was not run or not judged
------------------------------

CI was not run, and the vision core's bench ran at ``LANES`` 4 only.

A first attempt at the review draw on the old bench (``build/so_mut_seed1_base``, from 04:36) ran while the cases
were regenerated. Its bench and its unmutated runs used the old files and its mutant runs the new ones, so its 30 of
30 and 20 of 20 mean nothing and were not used. Only its list of the mutants' places was read.
