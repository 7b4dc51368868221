Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault below was shown with a failing case,
and the plan was changed. No requirement was eased. The last column names the
test or run that covers the case. Testbench cases are folders under
``tests/cases/`` and run with ``make sim``.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A sync word with more errors than the threshold in lock left no marker,
       and the arbiter squelched the subcarrier for it. At a bit error ratio
       of 3e-2 this happens many times a second over 16 lanes. Decoding the ID
       again in every frame had the same effect.
     - high
     - In lock a flywheel marker is written in every frame and flagged when
       the sync word missed. The ID is fixed at lock. Only a loss of lock, a
       marker more than one symbol off or an overflow is a mismatch.
     - Statistics run over 1e7 locked lane-frames, with no squelch or
       recommit. Case ``sync_corrupt``. The four full-length runs at 3e-2
       in ``make full-length``, with one commit and no squelch per
       subcarrier.
   * - 2
     - The flow has no HSTL15 and bank 4 bonds 14 LVCMOS-only pins, so the
       bus pin plan could not be built.
     - high
     - The bus uses banks 6 and 3 at 1.5 V as SSTL15_I, with the clock as
       SSTL15D_I. The levels are compared with an HSTL15 class I receiver in
       the interface budget.
     - Constraint audit. Full-size place and route with the committed
       constraints.
   * - 3
     - The start condition was applied at every recommit, so after a clock
       loss at count S+1 output waited up to a whole multiframe.
     - high
     - The start condition is armed once. A recommit resumes at its commit
       frame.
     - Case ``clock_loss``.
   * - 4
     - The error gate held writes until the start condition recurred, which
       needed markers that only the gated writes could bring. A deadlock with
       a start value and a livelock without one.
     - high
     - The gate releases on the lane's next accepted sync word. A commit
       needs the write pointer past every marker.
     - Message model in Murphi. Case ``error_gate``.
   * - 5
     - The clock monitor counted a divider that its own reset held, and the
       start-up stopped the edge clock until qualification, so no subcarrier
       could leave reset.
     - high
     - The monitor's divider has a power-on value only, the edge clock runs
       except during the start-up pulse, and the monitor is masked then.
     - Case ``clock_loss`` with behavioural ECLKSYNCB and CLKDIVF.
       Statistics run of relock from a returning clock.
   * - 6
     - A reset of one side of the output FIFO left the other side's pointer,
       so old beats were sent again or stale beats read.
     - high
     - Each dual-clock buffer is one reset unit. Output resumes at the next
       start of frame.
     - Cases ``reset_out``, ``reset_core`` and ``reset_pin``.
   * - 7
     - A link reset with a toggle at 1 forged an event on the core side, and
       a tick or snapshot start sent during a reset could be lost.
     - high
     - Senders of toggles and counts have power-on values only. Tick and
       snapshot start cross as Gray counts.
     - Case ``snapshot`` (start while a clock is stopped). Case
       ``reset_link`` (start while the link domain is held in reset).
   * - 8
     - The host could not pair a lane's input and output check words. The
       output word had no sequence number and no synchronizer, and a tick on
       an overhead symbol was lost.
     - high
     - Intervals close on beat boundaries of the payload, one tick flag per
       lane rides in the FIFO word, and both words carry a sequence number
       and cross with a held-data handshake.
     - Case ``ticks`` with 600 symbols of skew and pair checks on every
       lane. ``make crossings`` bounds the routed delay of every
       crossing of the committed seed against the clock and reset plan.
   * - 9
     - A slip in frame n is only seen at the marker of frame n+1, so
       ``out_err`` marked the clean frame.
     - medium
     - The deframer holds the last beat of each frame until the next marker
       release.
     - Case ``slips``.
   * - 10
     - With one lane disabled the four IDs could never form a permutation,
       so the subcarrier never committed.
     - medium
     - The enabled lanes' IDs must be distinct. Unclaimed slots carry
       erasures.
     - Case ``disable``.
   * - 11
     - No CI step read the constraints, so a planted constraint bug could not
       be caught.
     - medium
     - A constraint audit checks every line against the pin and clock tables
       and the device database.
     - Audit tests on bad inputs. Planted constraint faults in CI.
   * - 12
     - The relock budget is tight. The 99.9% lock point is about six frames.
     - medium
     - Qualification is at most 30 us and the relock trials include every
       step from the clock's return.
     - Statistics run of 8,000 relocks from a returning clock, every one
       within eight frames. Case ``clock_loss``.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - A request made while its receiver was in reset was never
       acknowledged, because the receiver loaded its edge register from the
       request level at release. A tracker report during a core reset hung
       the subcarrier.
     - high
     - Request and acknowledge crossings keep the acknowledge toggle with a
       power-on value only and treat a request that differs from the
       acknowledge as pending.
     - Case ``reset_core`` (reports fall due during each of three core
       resets, and every subcarrier recommits after them). Message model in
       Murphi.
   * - 14
     - The error gate stopped a lane's write pointer, so its markers moved
       against the other lanes by the outage length modulo 2,048, and a
       subcarrier with zero skew could fail the skew check for good.
     - high
     - One write address counter per subcarrier advances on every link
       cycle. A gate writes filler words and never holds the address.
     - Case ``error_gate``.
   * - 15
     - A tributary swap in mid-frame left the frame and the following ones
       unflagged, because the marker was released before the ID was read.
     - high
     - The marker is written on the last overhead symbol and carries an ID
       disagreement. The frames on both sides of a disagreeing ID carry
       ``out_err``.
     - Case ``swap_midframe``.
   * - 16
     - A lane that drops out briefly and returns a few symbols away must
       first count the loss threshold of misses before it searches, which
       overruns the eight-frame relock budget.
     - medium
     - The metrics go on updating in lock, and a candidate that passes the
       lock test while the locked position misses takes over at once.
     - Case ``brief_outage``. Statistics run of 4,000 short outages with
       changed skew, every one back within eight frames.
   * - 17
     - After one lost tick flag the output side counted flags and labelled
       its intervals one behind the input side for good.
     - medium
     - The tick count crosses into ``out_clk`` in Gray code and labels each
       arriving flag. The tick period is at least 16,384 core cycles, longer
       than the delay from a tick to its flag.
     - Unit bench ``tick_pairing`` of the output path (a lost flag, then
       pairs from the next interval). Case ``ticks``.

Faults found during implementation
----------------------------------

These faults were found in the RTL and the model after the reviews, in the
alignment path and the sync search. Each was shown failing on its case or
assertion before the fix, and each fix is made at its cause.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - A lane held in ``LANE_CONTROL.lane_reset`` kept its last report in the
       arbiter. The lane stayed locked in ``SC_STATUS``, the subcarrier
       squelched only at the next marker check with a mismatch charged to the
       lane, and 16 frames later the stale report carried the count and the
       address of a fresh one, so the subcarrier committed on a word without
       a marker.
     - medium
     - The arbiter clears the lane's report while its lane reset is set and
       takes none of its reports. The subcarrier of an enabled lane squelches
       at once with no lane charged and recommits from fresh reports only.
     - Cases ``lane_reset`` and ``reset_lane``. Simulation assertion that a
       commit starts every enabled lane on a marker, seen to fire on
       ``lane_reset`` with the clear removed. Core unit bench ``lane_reset``.
   * - 19
     - With ``out_clk`` held in reset, a subcarrier that had squelched
       committed, waited for a lane-map acknowledge that the reset withheld,
       overflowed, was charged an overflow and did so again at every attempt.
       After the release it sent frames from a commit made during the reset.
     - high
     - No commit while the output FIFO is not ready on both sides. A
       subcarrier whose output side enters reset before it acknowledges the
       map squelches at once with no lane charged, so an out reset of any
       length charges no overflow.
     - Case ``out_reset_held``. Simulation assertion that no overflow is
       found while the map is awaited, seen to fire on that case without the
       fix.
   * - 20
     - A report raised before a link reset was refused only while its marker
       address lay beyond the words written since the release. A report held
       in its crossing by a core reset that spans the link reset arrived with
       an address that new words already covered, and the subcarrier
       committed on it and sent a frame from before the reset again.
     - medium
     - Every report carries the epoch of the skew buffers, which steps at
       every link reset, and the arbiter takes only reports of the current
       epoch. A lane reset cannot be written while the core is in reset, so
       the clear of row 18 covers the lane reset.
     - Core unit bench ``stale_report``, seen to fail with the epoch compare
       removed. The top-level testbench cannot hold the core in reset across
       a link reset, so no case reaches it. Case ``lane_reset`` covers the
       same fault through a lane reset.
   * - 21
     - The pipeline model's counterexample, in which the readers did not
       check the fill while the lane-map acknowledge was awaited. On the
       design, an out reset held across the first commit left every
       subcarrier waiting for its map until its buffers overflowed, with an
       overflow charged at every attempt.
     - high
     - The fill is checked from the commit on, and the fix of row 19 keeps
       the wait for the map to a few cycles.
     - Case ``map_wait``. Core unit bench ``map_reset``, where the output side
       enters reset in the cycle after a commit. Message model in Murphi.
   * - 22
     - The model took a lane's word boundary on its first bit, while the
       gearing starts words on bit 0 or bit 2 by the phase of its start-up. A
       case whose extreme lanes start in different halves of a symbol, with a
       spread of 609 against a ``SKEW_LIMIT`` of 608, expected no commit, and
       the design committed at a spread of 608 and sent frames that were not
       listed.
     - medium
     - The model takes the word boundary of every start-up, and every case is
       generated at both boundaries. A case whose outcome depends on the
       boundary is refused.
     - Case ``skew_limit`` (spreads of 608 and 609, and one that spans both
       halves). Model tests of both boundaries and of the refused case.
   * - 23
     - The metric RAM tagged each word with a 2-bit epoch. Four tracker
       restarts within one frame (lane resets in quick succession, for
       example) brought the epoch back to the tag of counts stored before
       them, and those counts took part in the search, so the lane locked a
       frame early on old evidence.
     - medium
     - A word read in the first pass after a restart counts as zero, because
       every position is read once in a pass before it is written. The tag
       is removed, so no number of restarts can alias. A wider tag would
       need the 36-bit EBR mode and twice the EBRs, and a limit on the
       restart rate would delay relock.
     - Unit bench case ``epoch_alias`` (four lane resets in one frame, first
       lock after them at the third frame). Simulation assertion in the
       tracker that no word written in an earlier epoch is counted, armed in
       every case.

Findings on the 4,096-symbol mode
---------------------------------

The 4,096-symbol mode and the grade 7 rules were reviewed in the same way.
No fault was shown in the grade 7 rules. The last three faults below were
already settled by the specification. The cases named here run in
``make sim``, and each is checked against the model bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - In the 4,096-symbol mode a subcarrier loses its clock. If its link
       copy of the frame length returned to 6,144 with the link reset, or a
       write of 4,096 made during the reset were lost at release, its
       trackers would search at the wrong length. Hits recur only every
       second frame, so the subcarrier never relocks.
     - high
     - The configuration set crosses whole, and a link domain or lane
       leaving reset takes the current set before its trackers search. The
       link copy has the pin reset only and is sent again at every release,
       and a tracker holds after a link reset until the first set arrives.
     - Case ``mode_in_reset`` (a clock lost and a link reset held across the
       write). The testbench times the first frame of the new length from
       each return, 2.54 and 2.80 frames in the release 3.0 run. Model test
       of its relock in the new length within 8 frames. Cases
       ``ber_traffic_long`` and ``ber_traffic_short`` at 3e-2 with the
       shipped ``QUALIFY_TIME``, whose generator requires relock within 8
       frames of a returning clock. Link unit bench case ``config_hold``,
       with two planted faults of the hold caught.
   * - 25
     - The receiver is locked at 6,144 and the line changes to 4,096 before
       the host writes. Hits fall at every second expected position, the
       miss run never reaches ``M``, the markers stay aligned and misframed
       payload leaves for good. At 4,096 on a 6,144 line every third hit
       does the same.
     - high
     - Successor rule: in lock a window whose count decodes to other than
       the successor is no hit. ``out_err`` is also set by a miss marker
       that begins the frame, so no misframed frame leaves unflagged even
       when the far end's count jumps.
     - Cases ``other_length_down`` and ``other_length_up``, and
       ``ber_other_down`` and ``ber_other_up`` at 3e-2 with the shipped
       settings, whose generator requires ``out_err`` on every frame until
       lock is lost. Planted row m009 (rule off) caught by the cases at 3e-2.
       Link unit bench cases ``successor_count``, ``successor_loss`` and
       ``other_length_*``. Model tests of both trackers on lines that change
       length, with the rule seen to fail when off. Statistics runs of
       8,000 locked lanes per direction at 3e-2 on lines that change length,
       and locked runs of 1e7 lane-frames with the rule in both modes.
   * - 26
     - A gated lane stopped writing, so its address fell behind the other
       lanes by the length of the pause modulo 2,048, and after a pause of
       612 symbols the spread passed the skew limit for good.
     - high
     - A gated lane writes filler words and its address keeps advancing.
     - Case ``error_gate`` at 1,024 symbols. Case ``gate_pause`` at 4,096
       symbols (pauses of part of a frame), with bit-exact recommits.
   * - 27
     - The output check word counted tick flags, so a flag lost at a
       recommit left the two labels one apart and the lane was never paired
       again.
     - medium
     - Each check word is labelled with the tick count held in its own
       domain.
     - Unit bench ``tick_pairing`` and case ``ticks``. Case
       ``tick_squelch`` at 4,096 symbols (a squelch longer than the tick
       period), in which the testbench must compare a pair on every lane
       after the last commit.
   * - 28
     - A frame length write applied at each tracker's next frame boundary
       could wait 1.5 frames of the new mode, and with 7.08 frames of search
       and commit a mode change took 8.58 frames.
     - medium
     - A frame length change restarts every tracker at once. It also
       squelches every subcarrier with no lane charged, and reports carry
       the ``FRAME_LENGTH`` generation, so nothing of the old length commits
       after the write.
     - Cases ``mode_down`` and ``mode_up``, timed by the testbench from the
       write to the first frame of the new length (2.60 and 2.74 frames at
       most in the release 3.0 run), which fails at 8 frames, and
       ``ber_mode_down`` and ``ber_mode_up`` at 3e-2 with the shipped
       settings. Planted row m011 (no squelch at the change) caught by
       ``mode_down``. Acquisition statistics at both lengths.

Findings on the input delay and host hand-off
---------------------------------------------

The data delay of release 4.0, its trim and the training procedure were
reviewed in the same way, with a tap of 25 ps assumed where a figure was
needed. Four faults were shown, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 29
     - Training read only the sign bits (sync word, ID and count), which one
       ECLK edge takes, while bits 2 and 0 come from the other edge. With
       the forwarded clock at 40/60 duty, a 1.4 ns eye and 0.32 ns hold, the
       trained tap left the other edge at -0.02 ns, and with a jitter zone
       narrower than the duty offset the two edges' runs merged and the
       centre fell where the other edge was never clear. Lock, sync errors
       and check words stayed clean while the magnitudes were corrupt.
     - high
     - Each crossing of a transition moves the sign to the other edge. The
       procedure records the tap and the rotation parity at every loss of
       lock, places the zones of both edges and sets the lane where both
       are clear. The duty-cycle offset is an assumed front-end figure of
       the I/O budget.
     - Case ``train_duty`` (unequal offsets on the two edges), bit-exact
       after training, magnitudes included. Planted rows of training on the
       sign edge only in ``make mutants-release``: m023 escaped, because no
       lane of ``train_duty`` uses the bound it removes, and is listed as
       missed, and m024 plants the fault in the rule that the case needs.
   * - 30
     - The host read one tick interval right after each move. After a zone
       the lane needs up to 8 frames to relock, so up to 8 open taps at the
       start of each run read as closed. A clock loss or a frame length
       write inside a run moved the centre by 15.5 taps, and a run that
       ends at the end of the range has a false middle.
     - medium
     - After each move the procedure waits for lock or for the loss
       threshold plus 8 frames. A step that sees a clock loss, a loss of
       lock or a new epoch is voided and repeated. A centre is taken only
       from a run bounded by closed taps at both ends.
     - Case ``train_interrupt`` (a lost clock and a frame length write
       during the scan, offsets that leave part of a run out of range), with
       the trained tap inside the window the model computes and bit-exact
       output after training. Case ``train_offsets`` (every lane its own
       offset, one subcarrier with an edge-aligned front end).
   * - 31
     - nextpnr gives the delay element no timing that a figure backs, so no
       path into MOVE, DIRECTION or LOADN and none out of CFLAG was bounded.
       A target rewritten in the middle of a walk could flip DIRECTION on
       the edge that raises MOVE, and the delay then sat two taps from the
       reported offset until the next load. CFLAG and the status return
       were in no crossing list.
     - medium
     - The control pins come straight from flip-flops, with no logic
       between. The flip-flops are not held next to the I/O cell, because
       the static placer did not finish legalizing small hard regions for
       them (:doc:`floorplan`, Placer notes), so the placer puts them and
       the routes are bounded instead. DIRECTION settles two cycles before
       MOVE rises. CFLAG passes two
       flip-flops and is read a fixed wait after each move. The routes are
       bounded against one ``link_clk`` period by the crossing check, and
       both crossings are in the crossing table.
     - Crossing check of the routed design of both grades (rows Delay
       control, Delay flag and Delay status). The DELAYF simulation model
       fails a run when DIRECTION changes inside the settle window. Case
       ``walk_reset`` (target rewritten in the middle of a walk), with the
       model's tap counter equal to the reported offset.
   * - 32
     - The core PLL drops lock at about move 9 of a walk to +40, the core is
       reset, and the walk ends during the reset. The core receiver loads
       its edge register from the synchronized level at release, so the
       update counted as seen, and the host read a stale offset for good.
     - medium
     - The status crosses as held data that the link side offers all the
       time. A core reset sets the core copy to busy, and the next arrival
       loads it again.
     - Case ``walk_core_reset`` (core reset alone in the middle of a walk,
       a status read in the first cycle after it ends). Planted row of the
       status not reloaded after a core reset, caught by it.

Review of the host driver and eye training of every lane
--------------------------------------------------------

The host driver of release 4.1 and the training rules for lanes without a
bounded run were reviewed in the same way, with the release's assumed delay
figures (25 ps tap, 5 ps spread, 80 taps a bit, 0.1 ns duty-cycle offset) and
its measured training times. Four faults were shown, and the plan was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 33
     - A 16-lane training case is 18 ms of simulated time and about an hour
       of wall time, and one subcarrier alone is several times the headroom
       of CI, so the planted sign-edge fault was caught nowhere in CI.
     - high
     - CI runs the driver's training on the host against an emulated device
       whose readings come from the eye model, over many eyes, and the
       planted training faults are caught there. One short RTL case runs the
       driver in CI, and the 16-lane cases run in the release.
     - ``make driver-test`` in CI (host tests over 96 bounded and 320 random
       eyes, both edge orders, both signs of the offset, dead lanes, voided
       readings, 6,144 and 4,096 symbols). Planted rows m025 to m028 caught
       there. ``driver_bringup`` in CI. CI took 1,006 s from a clean clone
       of ``4485dfd`` beside other runs, over the aim of 15 minutes.
   * - 34
     - A one-zone lane whose sign edge crosses second shows only the sign
       edge's crossing. Placed half a bit from it, the other edge sits the
       whole duty-cycle offset off its centre, the sign-edge fault itself.
     - high
     - The driver measures the offset and its sign per subcarrier on a lane
       that shows both crossings and places the subcarrier's one-zone lanes
       from it. Without such a lane the I/O budget charges the whole offset.
     - Case ``train_centred`` and ``train_ber`` (unequal edge offsets,
       one-zone lanes of both edge orders): every target inside its window
       and every rule as the model expects at ``61a19f2`` and in the release
       run of ``32e9e85``, with the other five training cases. A bounded
       run now lies between two read crossings, the lower one whole, and a
       bounded lane with a placed end reports ``placed_end``. Host tests
       ``test_one_zone_centred``, ``test_one_zone_without_duty_reference``,
       ``test_bounded_duty_just_inside_the_zone`` (closed crossing of the
       other edge order) and ``test_training_case_rules`` (the driver on
       every training case's eyes). Planted row m025 (duty offset ignored).
       I/O budget rows of bounded, placed-end and one-zone lanes, measured
       and unmeasured offset, all positive.
   * - 35
     - At 6,144 symbols a step into a zone found the lane still locked, and
       its loss of lock came up to ``M`` + 2 frames after the move, after
       the read. A third of such steps read a closed tap as open. A target
       written during a core reset was refused and the old tap was read.
     - medium
     - Each reading starts when ``busy`` is clear and the offset equals the
       target and restarts acquisition with a lane reset. It is voided when
       the offset differs at its end or when ``CORE_STATUS.reset_seen``
       shows a core reset inside it.
     - Host tests ``test_frame_length_late_loss`` and ``test_scan_late_loss``
       at 6,144 and 4,096 symbols, ``test_voided_core_reset`` and
       ``test_voided_target_refused_in_core_reset``. Planted row m028
       (reading without the lane reset). Case ``train_4096`` passes, and
       ``train_core_reset`` repeats voided readings on every lane and passes
       at ``61a19f2`` and in the release run of ``32e9e85``. A
       ``FRAME_LENGTH`` write inside a reading, also one that restores the
       value, voids it through
       ``CORE_STATUS.length_writes``: case ``length_writes``, host tests
       ``test_frame_length_written_and_restored_in_a_reading`` and
       ``test_same_frame_length_written_in_a_reading``.
   * - 36
     - A dead lane reads closed at every tap, so it has a zone and no bounded
       run, and the one-zone rule set it to 12 or 92 taps with a margin.
     - low
     - A lane is placed only from an open run at least half a bit wide.
       Otherwise it keeps target 0 and is reported as not trained.
     - Host tests ``test_dead_lane`` and ``test_dead_lanes_partial``
       (``TINEOLA_PARTIAL`` with the ``untrained`` mask). Case
       ``train_centred``: dead lane 10 reported not trained at target 0,
       training returned ``TINEOLA_PARTIAL`` and the subcarrier committed
       with erasures in its slot at ``61a19f2`` and ``32e9e85``. Case
       ``driver_dead_slip`` (CI): a
       lane dead after commit is disabled by ``tineola_recover`` and enabled
       again when it returns, and a slip on another subcarrier is served,
       every frame bit-exact against the model.

Review of the lane map and of delay moves in traffic
----------------------------------------------------

Two faults of the RTL were shown after the layout of release 4.1, each with
a frame that left with a wrong payload and ``out_err`` clear. The RTL was
changed for both and laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 37
     - XI of a lane locked inverted is sent not inverted from one frame on.
       After two misses the hypothesis of the other polarity relocks in
       lock at the same position, and the lane map loaded at commit keeps
       the old polarity, so every later frame leaves with the sign of XI
       flipped and ``out_err`` clear. A swap of two lanes of equal skew with
       an inversion of one of them does the same to the ID.
     - high
     - Every marker word carries the ID and polarity of its lock, and the
       core squelches at a marker release whose ID or polarity differs from
       the lane map, then recommits with the new map.
     - Case ``relock_polarity`` (an inversion change on subcarrier 1, a swap
       with an inversion on another subcarrier), bit-exact against the
       model, fails on the RTL before the change. Core unit testbench
       checks of the squelch at a marker that differs from the map.
   * - 38
     - A target written in traffic and written back at once walks the lane
       across a bit transition and back inside one frame. The slot is
       shifted by one bit between the crossings, and both sync words lie at
       the old alignment, so the frame leaves with ``out_err`` clear.
     - high
     - The sequencer marks every move for the tracker, and the marker that
       ends a frame in which the lane's delay moved carries a move flag,
       which sets ``out_err`` of that frame.
     - Case ``walk_return``, bit-exact against the model, fails on the RTL
       before the change. Tracker unit testbench checks of the move flag's
       window, and core unit testbench checks of ``out_err`` from it.
