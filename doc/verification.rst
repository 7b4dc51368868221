Verification
============

The top-level testbench ``tb/tb_top.sv`` drives the pins of ``tineola_top``
the way the front-end board and the line card's controller do, and checks the
bus, the SPI reads and the snapshot against a case written by the model (see
:doc:`vectors`). The design runs unchanged, with its PLLs, ECLKSYNCBs,
CLKDIVFs, DELAYFs, IDDRX2Fs and ODDRX1Fs replaced by the behavioural models in
``tb/ecp5/``. The testbench knows nothing inside the design except four nets
of the top level (``core_clk``, ``core_reset_request``, ``out_reset_request``
and ``link_reset_request``) and the tap counter of each lane's DELAYF model
(``g_link[s].g_lane[k].u_delay``). It uses the nets to place a transfer just
after or inside a reset, and to check that no beat shows while ``out_clk`` is
in reset, and the counters to check every ``DELAY_TRIM`` read.

Running the cases
-----------------

``tb/run_cases.py`` builds the testbench once in Verilator and runs every case
folder in ``tests/cases/`` (``tests/cases/audit/`` is not a testbench case) as
its own process, six at a time. It prints one ``PASS`` or ``FAIL`` line per
case with its first error and a final ``N passed, N failed`` line, and exits
non-zero when any case fails.

.. code-block:: sh

   python3 tb/run_cases.py                  # every case
   python3 tb/run_cases.py basic slips      # some cases
   python3 tb/run_cases.py path/to/folder   # a case folder anywhere
   python3 tb/run_cases.py --four-state basic

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Use
   * - ``--jobs N``
     - Cases run side by side, at most 6 (default 6)
   * - ``--timeout S``
     - Wall seconds per case before it fails (default 900)
   * - ``--four-state``
     - Run the start-up of the cases in Icarus instead (see below)
   * - ``--stop-us N``
     - Microseconds after the link clocks start at which a four-state run
       stops (default 60)
   * - ``--file-list F``
     - RTL file list in place of ``flow/rtl_files.f``, for a design with a
       planted bug
   * - ``--fail-fast``
     - Stop the cases still running and start no more after the first
       failure, as every planted-bug check does
   * - ``--short``
     - Leave out the cases of whole 4,096 and 6,144-symbol frames, as a
       planted-bug row that names no case does
   * - ``--build D``
     - Build and log folder in place of ``build/tb``
   * - ``--plusarg P``
     - Extra plusarg, for example ``dump=beats.txt`` to write every beat the
       monitor takes, or ``snapshot_samples=512`` to read whole snapshots

The driver checks every case file before the simulation starts. An unknown
keyword, a value out of range, a wrong number of stream lines or beats, and a
missing file each fail the case with the file and line. It then writes the
case as plain records and memory files into ``build/tb/cases/<name>/``, which
the testbench reads with ``+case=``. The log of each case is
``build/tb/logs/<name>.log``.

A case passes only when the simulation prints ``TB RESULT PASS``, exits with
0 and prints no ``ERROR`` line. A crash, a time-out, a missing result line and
a case file that cannot be read all fail it.

Stimulus
--------

After a 1 us pulse on ``rst_n`` the testbench reads ``DEVICE_ID`` every 2 us
until it returns ``0x7D5E0401``, and fails after 2 ms. It then does the
``setup`` writes (and a ``FRAME_LENGTH`` write when no setup line writes it)
and starts the link clocks 1 us later, or later still when a timed write must
land within the first 4.75 us. This instant is time 0 of the case, and every
time that the testbench prints is measured from it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pins
     - Drive
   * - ``ref_clk``
     - 25 MHz from the start of simulation
   * - ``link_clk_p[s]``
     - Edge ``g`` at ``g x 2,000,000 / (1,000,000 + ppm)`` ps after time 0,
       rising on even ``g``, computed from time 0 so that no rounding error
       builds up. A falling edge is moved by the subcarrier's ``duty_ps``.
       Edges of stopped symbol times are left out. After the last line the
       clock stays low
   * - ``link_data_p``
     - Bit ``g`` of a lane is set half a bit time before grid edge ``g``,
       moved by the lane's ``lane_skew_ps``. Symbols go sign first, each lane
       delayed by its bit offset, zeros before the first bit. Inside a
       jitter zone the pin holds one random value per transition
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - Mode 0 at 10 MHz, or at the rate that ``spi_half_ns`` sets, MOSI set
       on the falling edge, ``spi_cs_n`` high for one SCLK period between
       transfers, or for four core cycles before an access
   * - ``tick_in``
     - A 200 ns pulse for each ``tick_pin`` action

At 10 MHz a write takes 4.95 us on the bus and its 48th rising SCLK edge lands
4.75 us after ``spi_cs_n`` falls. A read takes 5.75 us. The timed actions are
done as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Action
     - Testbench behaviour
   * - ``write``, ``snapshot``
     - The 48th bit lands at the given time. While a reset is held, a
       ``CONTROL`` or ``LANE_CONTROL`` write keeps its reset bit set. A
       write that sets ``CONTROL.out_reset``, which only a hand-made case can
       have, counts as an out reset for the frame checks
   * - ``read``
     - ``spi_cs_n`` falls at the given time
   * - ``reset pin``
     - ``rst_n`` is low for 1 us from the given time. The testbench then does
       the ``access`` or transfer in reset that follows, waits for
       ``DEVICE_ID`` and repeats the setup writes, as a host would after a
       board reset
   * - ``reset core``
     - A ``CONTROL`` write with ``core_reset`` set lands at the given time
   * - ``reset out``, ``reset linkN``, ``reset laneN``
     - A ``CONTROL`` or ``LANE_CONTROL`` write that sets the bit lands at the
       given time. Without a ``release`` the write that clears it follows at
       once, so the bit is held for one write, 4.95 us at 10 MHz
   * - ``release``
     - The write that clears the bit of a held reset lands at the given time
   * - ``access``
     - A read whose ``spi_cs_n`` falls in the first ``core_clk`` cycle after
       the reset or release before it ends. A core or pin reset ends on the
       third ``core_clk`` edge after ``core_reset_request`` falls. An out or
       link reset ends on the third edge of its own clock. The testbench
       counts four rising edges of ``out_clk_p`` or seven of ``link_clk_p``,
       one more than that needs, because the pin clocks lead or lag the
       internal ones, and the read then starts on the next ``core_clk``
       edge. A lane reset ends with its clearing write, which the access
       follows after four core cycles with ``spi_cs_n`` high. The log gives
       the delay from the end of the reset request or write
   * - ``read_in_reset``, ``write_in_reset``
     - After a pin or core reset, a transfer whose ``spi_cs_n`` falls 100 ns
       after ``core_reset_request`` rises, while the core is in reset
   * - ``cut_write``, ``cut_read``
     - ``spi_cs_n`` falls at the given time and rises after the given number
       of clocks, in the middle of the word
   * - ``tick_pin``, ``irq_n``
     - Run on their own, beside any SPI transfer

A case with any of the lines ``lane_skew_ps``, ``duty_ps``, ``jitter_ps``
or ``repeat`` runs a driver with one process per forwarded clock and one per
lane. Without them the driver of the earlier releases runs, one process per
subcarrier, so every older case sees the same pin waveforms as before. The
lane driver wakes only when its pin changes, and it runs the cases at about
half the speed of the other driver. A repeated stream goes on from its
``repeat`` line after the last line and counts its lines on, so the ppm grid
and ``clock_stop`` see one long stream.

Two timed actions that overlap on the SPI bus fail the case, except in a case
with ``train`` or ``driver`` lines, where an action may wait for the driver's transfer on the
bus and lands up to one read late. When
``check_pairs`` is set, the testbench fills the gaps between timed actions
with reads of ``IN_CHECK`` and then ``OUT_CHECK`` of one lane, taking the lane
with the fewest compared pairs next, and only starts a pair that ends before
the next timed action. One pair of reads takes 11.5 us, so every lane is read
about once in 185 us.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Frames
     - The monitor samples the bus on every rising edge of ``out_clk_p`` and
       collects the beats of each subcarrier from ``out_sof`` to ``out_eof``.
       Each frame is compared, beat for beat and bit for bit, with the listed
       frames in order. A cut frame may be missing or may be any non-empty
       prefix ending with ``out_err``. A frame cut by a core, out or pin reset
       may also end without ``out_eof``, at the next ``out_sof`` of its
       subcarrier or at the end of the run. After the drain every full frame
       must have been seen
   * - Frame errors
     - A mismatch prints the subcarrier, the frame index and count, the beat
       index, and the expected and received beat. When the frame fits a later
       listed frame, the frames in between are reported as never seen.
       ``out_err`` without ``out_eof``, a beat outside a frame, ``out_sof``
       inside a frame and an unlisted frame are errors
   * - Bus timing
     - No bus output may change within 1 ns of a rising edge of
       ``out_clk_p``
   * - Reads
     - ``data & mask`` must equal the value for every ``read``, ``access``
       and ``end_read``. ``spi_miso`` must be 1 outside the data bits, and
       from 100 ns after ``spi_cs_n`` rises for as long as ``spi_cs_n`` stays
       high. Both apply once ``DEVICE_ID`` has been read after the latest pin
       reset
   * - Transfers in reset
     - A ``read_in_reset`` must return all ones. A ``write_in_reset`` must
       change nothing, which a later ``read`` of the register checks, and a
       cut write likewise
   * - Bus in reset
     - ``out_valid`` must be 0 at every rising edge of ``out_clk_p`` that
       comes two ``out_clk`` periods or more after ``out_reset_request``
       rose, while the request is still high
   * - ``irq_n``
     - The pin must have the listed level at each ``irq_n`` action
   * - Check word pairs
     - When ``IN_CHECK`` and ``OUT_CHECK`` of a lane are both valid with the
       same sequence number, their CRCs must be equal. The first interval
       after a commit is skipped, as the specification asks. A commit is
       seen at the first frame after a cut frame, or at a jump of the
       multiframe count between two whole frames when the squelch left no
       beat. At least one pair must have been compared for every lane in the
       mask, and one after the lane's last commit
   * - Mode change
     - After a ``FRAME_LENGTH`` action, every subcarrier must send a whole
       frame of the new length with ``out_err`` clear. Its ``out_sof`` must
       come less than 8 frames of the new length (at 125 MBd) after the
       write, or after the subcarrier's return from a link reset or a
       stopped clock when that is later
   * - Snapshot
     - For every subcarrier in the mask ``SNAPSHOT.done`` must be set, and the
       words read back must equal the bits the testbench sent, from one start
       bit shared by the four lanes. A subcarrier outside the mask whose clock
       was stopped, or whose link domain was held in reset, when the latest
       ``SNAPSHOT.start`` landed must have its done bit clear
   * - Watchdog
     - The run fails when it is not over 5 ms after the end of the drain,
       plus the time of its end reads and snapshot reads
   * - Unknown values
     - ``out_valid``, ``out_sc``, ``out_sof``, ``out_eof``, ``out_err``,
       ``spi_miso`` and ``irq_n`` must never be X or Z once ``DEVICE_ID`` has
       been read. Only the four-state run can show them
   * - Applied delay
     - Whenever a read of ``DELAY_TRIM`` returns ``busy`` clear, the lane's
       DELAYF counter must have held 11 plus the reported ``offset`` at some
       time during the transfer. After the drain every lane must read
       ``busy`` set, because every link domain is in reset, and every
       counter must hold the load value of 11
   * - DELAYF control
     - The DELAYF model fails the run when ``DIRECTION`` changes while
       ``MOVE`` is high or less than two cycles of the fastest link clock
       (15,996 ps, 125 MHz + 200 ppm) before ``MOVE`` rises, when ``MOVE``
       rises while ``LOADN`` is low, and when ``MOVE`` falls while ``LOADN``
       is low unless ``LOADN`` fell at the same instant, as a reset drops
       both
   * - Trained target
     - The target that the training reports for a lane must lie in its
       ``trained_window``, with the rule of ``trained_rule`` and at least the
       voided readings of ``voided_min``. A lane reported not trained must
       have target 0
   * - After the training
     - In the checker mode of ``check_after_training`` (see :doc:`vectors`)
       every frame from the first ``out_sof`` after the subcarrier is seen
       uncommitted must equal the next listed frame, with no ``out_err``,
       and each subcarrier must have the given number of frames judged.
       Frames that end after the subcarrier's stream has stopped are not
       judged

The testbench sees a commit as the first beat of a subcarrier, and the
first beat after a cut frame. At its next poll it reads ``TICK_COUNT`` and
skips every pair up to that count plus one. A tick between the commit and
that read makes it skip one good interval more, never one too few.

To keep the snapshot check short, the testbench reads 8 of the 512
``SNAPSHOT_DATA`` words of every lane by default (the first, the last and six
spread between them), which hold 64 of its 4,096 raw words. A case with
``snapshot_words 512`` reads every word, so every raw word of every lane is
compared. ``host_pins`` does so for all 16 lanes, at 16.1 MHz SCLK, which
takes 30 ms of simulated time.

The testbench does not check the following.

* ``irq_n`` between its listed times, and the counters beyond what a case
  reads with ``read`` or ``end_read``.
* SCLK rates other than 10 MHz and the 16.1 MHz of ``host_pins``, and
  transfers with more clocks than their bits (the host unit bench has such
  cases).
* The filler words of ``LANE_CONTROL.dv_gate``. A lane in reset that is
  enabled squelches its subcarrier, and a disabled lane is not read, so the
  filler never reaches the bus.
* A link reset of a subcarrier other than 1. The four subcarriers have the
  same logic, so one stands for all. Lane resets are run on lanes 1, 4, 9
  and 13.
* An out reset that begins while a commit waits for the lane-map
  acknowledge, a window of a few core cycles that the top level cannot aim
  at. The core unit bench covers it (``map_reset``).
* The DELAYF counters in the four-state run and the netlist smoke test,
  whose builds have no ``u_delay`` hierarchy. They define
  ``TB_NO_DELAY_PROBE``, and the log says that the counter checks did not
  run.
* Route delays on the DELAYF control pins. The model sees ``DIRECTION`` and
  ``MOVE`` exactly as their flip-flops drive them, so the settle check
  covers the sequencer's cycle counts only.

Eye training
------------

A ``train`` line runs the host driver's ``tineola_train`` against the RTL,
from the given time, on the lanes of its mask, and a ``scan`` line runs
``tineola_scan_taps``. The testbench holds no training code of its own. The
driver runs through the bridge described in :doc:`vectors` (Driver
procedures), which turns each register access into an SPI transfer of the
testbench and each wait into simulated time. The driver takes the bus one
transfer at a time, never starting one that would still run when the next
timed action starts. The procedure, its readings and both placement rules
are given in the programming guide, and the planted training faults are
planted in the driver.

The log shows every procedure with its time, result code and number of
transfers, a progress line of the running procedure, and per trained lane
``training lane L: target T rule R margin M readings N voided V`` with the
run that placed it. The checks on the result are the ``trained_window``,
``trained_rule`` and ``voided_min`` lines.

A step of sixteen lanes costs several hundred microseconds of simulated
time, mostly SPI transfers, and a training case runs for milliseconds. With
sixteen lane processes and their delay queues the testbench runs such a case
at about 5 us of simulated time a second, so each training case takes about
an hour of wall time. ``make sim``, ``make coverage`` and CI therefore leave
out every case with a ``train`` or ``scan`` line and say so in their logs,
and ``make sim-training`` runs them, which ``make release`` does beside place
and route. A case too long for CI for another reason carries a
``release_only`` line and is left out and run the same way
(``driver_counters``). CI runs the driver through the RTL in ``driver_bringup``, and its
training on the host against the eye model.

Cases
-----

The cases and the review findings they cover are listed in :doc:`vectors`.
Every case is checked frame by frame. The table shows which other parts of
the testbench each case uses.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Testbench features beyond the frame check
   * - ``basic``
     - Four clock offsets, every bit offset, timed status reads
   * - ``slips``, ``sync_corrupt``, ``swap_midframe``
     - Clock and bit offsets, timed status reads
   * - ``disable``, ``skew_growth``
     - Timed ``LANE_CONTROL`` writes in traffic
   * - ``clock_loss``
     - A clock stop of subcarrier 2, timed status reads
   * - ``start_value``, ``error_gate``, ``brief_outage``, ``dead_lane``,
       ``skew_limit``, ``relock_polarity``
     - Timed status reads
   * - ``reset_link``, ``reset_lane``, ``reset_out``
     - One held reset in traffic, status reads inside it, an access after
       it, ``irq_n`` checks, and for ``reset_link`` a snapshot started in the
       reset
   * - ``reset_core``
     - Three core resets, with an access after the first and a read and a
       write in reset
   * - ``reset_pin``
     - Two pin resets, a read in the first and an access after the second,
       ``tick_pin`` and ``end_read``
   * - ``host_pins``
     - Cut transfers, ``irq_n`` set, masked, unmasked and cleared,
       ``tick_pin``, a snapshot read whole, ``end_read``, 16.1 MHz SCLK
   * - ``lane_reset``
     - Three held lane resets, one of them with ``dv_gate`` and one of a
       disabled lane, timed status reads
   * - ``out_reset_held``, ``map_wait``
     - An out reset held for 15 frames, in ``out_reset_held`` with a mask
       change and a held lane reset inside it, timed status reads
   * - ``ticks``
     - Check word pairs polled on all 16 lanes
   * - ``snapshot``
     - Two snapshots, one while subcarrier 3 is stopped, and the snapshot
       check
   * - ``ber_traffic_long``, ``ber_traffic_short``
     - A clock stop, timed status reads, the shipped ``QUALIFY_TIME`` in the
       setup
   * - ``ber_mode_down``, ``ber_mode_up``
     - Timed ``QUALIFY_TIME`` and ``FRAME_LENGTH`` writes, the mode change
       timer, timed status reads
   * - ``ber_other_down``, ``ber_other_up``
     - Timed status reads
   * - ``walk_return``
     - Two ``DELAY_TRIM`` writes in traffic one SPI write apart, a lane
       with ``lane_skew_ps``, a ``DELAY_TRIM`` read

Cases at 3e-2
~~~~~~~~~~~~~

The six ``ber_`` cases run every lane at a bit error ratio of 3e-2 with the
shipped ``QUALIFY_TIME``, thresholds and ``SKEW_LIMIT`` (see :doc:`vectors`).
With a ``QUALIFY_TIME`` of 750 or 400 a tracker starts up to 0.73 frame after
its clock starts or returns, and that time is not known to the model. There
are two ways to compare from the first committed frame all the same. The
testbench could accept any of the frames that might come first and compare
from there, or the case can be built so that only one frame can come first.
The cases take the second way, as the full-length runs do. The first sync
word of every lane comes after the latest tracker start, and a clock returns
just after the sync words of a frame on every lane, so the latest start
falls before the next one. The model's eight timing corners, with the tracker
start at both ends of its window, must give the same frames, so a case in
which the start could change the first committed frame is never written. The
testbench keeps its one rule for every case, each frame is compared bit for
bit from the first commit, and no frame is skipped or accepted in two forms.
A testbench rule that accepts several first frames would also accept an RTL
that commits one frame late.

The generator checks the relock, mode change and other-length properties on
the model's outcome (:doc:`vectors`, Cases at a bit error ratio of 3e-2), and
the model tests show each check failing on a bad input. The testbench then
compares every frame, its ``out_err`` and its count bit for bit with the
model's, so a passing case shows that the RTL relocks within 8 frames of a
returning clock or lane and sends no misframed frame with ``out_err`` clear
before it loses lock, in these cases.

``make sim`` and ``make coverage`` run every case of ``tests/cases/``, so
both run the six cases. CI and ``make release`` run them in ``make coverage``,
which judges every case bit for bit as ``make sim`` does. ``make
mutants-release`` judges the successor rule with ``ber_other_down`` and
``ber_other_up`` (see Planted bugs). The netlist smoke test, the four-state
run and the full-length runs do not use them.

Unit testbenches
----------------

``make unit`` runs the unit testbenches of the link side, the core side and
the host interface, and fails when any of them fails. On the link side,
``tb/unit/link/run_tests.sh`` lints ``link_subcarrier`` and ``skew_buffer``,
runs the frame tracker, link subcarrier and skew buffer testbenches in
Verilator, and requires a ``pass`` line for every case and a final
``PASSED``. It also runs the metric RAM bound with frames of 6 and 7 symbols
(see the specification, Metric RAM).

The frame tracker testbench drives one tracker with frames of 512 or 768
symbols and no line errors, with sync, ID and count errors placed where a
case needs them. Each symbol written in lock is compared with the one sent,
each marker word with the locked ID, polarity and move flag that it carries
in place of its symbol, and every report with its marker. These cases check the rules of the 4,096-symbol mode
(specification, Lock checks and Frame length modes).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Stimulus and expected result
   * - ``successor_count``
     - In lock, two frames carry counts that decode to other than the
       successor, one of them after correcting a bit. Both are misses with
       their markers flagged and their reports carrying the expected count.
       A successor one bit off and a count that does not decode are hits,
       and lock is kept
   * - ``successor_loss``
     - Five frames in a row carry wrong counts on clean sync words. The
       first four are flagged misses, the fifth is the loss with its unlock
       report, and the lane locks again two frames after the loss
   * - ``successor_slip``
     - A late slip whose sync word carries a wrong count is a miss, and the
       next frame, with the successor, is taken as the late slip
   * - ``other_length_512_on_768``, ``other_length_768_on_512``
     - The line changes to the other length while the lane is locked. The
       first frame of the new length is a hit, the next four expected
       positions are flagged misses, and lock is lost at the fifth, with the
       unlock report ``5 L + 1`` cycles after the marker of that hit. The
       lane does not lock again at its own length
   * - ``generation_change``
     - Every report carries the generation of the configuration set under
       which its marker was found, also a report sent after a new set has
       arrived. A set that changes only the generation restarts the
       tracker at once, with its unlock report within 24 cycles, and the
       lane locks again three frames later under the new generation
   * - ``config_hold``
     - The set arrives 1,834 cycles after the reset ends, and again 884
       cycles after the end of a 40-cycle link reset in lock. Until each set
       the tracker writes no flag, counts no event and sends no report, and
       it locks at the third whole sync word after the set

The link subcarrier testbench holds its link domain in reset for 40 cycles
while all four lanes are locked and sends the configuration set about four
frames after the release. No lane writes a flag or sends a report before the
set, and every lane locks at its third sync word after it.

``tb/unit/link/mutants.sh`` plants faults in copies of the link RTL and
requires the testbench of each to fail. For the faults of the mode rules it
also names the cases that must fail, so a fault caught only by an older case
or by an assertion is reported as not caught. The script is run by hand and
is part of neither ``make unit`` nor ``make mutants``. ``JOBS`` sets the
number of faults built at once (default 2), and ``ONLY`` selects faults by
name.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change in ``frame_tracker``
     - Cases that must fail
   * - ``successor_removed``
     - The locked sample keeps its hit whatever its count
     - ``successor_count``, ``successor_loss``, ``successor_slip``, both
       ``other_length`` cases
   * - ``successor_undecoded``
     - A count that does not decode is taken as a wrong count
     - ``successor_count``
   * - ``generation_at_send``
     - The report takes the generation in use when it is sent
     - ``generation_change``
   * - ``generation_no_restart``
     - A change of the generation alone does not restart the tracker
     - ``generation_change``
   * - ``hold_kept_at_reset``
     - A link reset does not clear the mark of a configuration set
     - ``config_hold``
   * - ``hold_without_set``
     - The tracker starts at the end of the reset without a set
     - ``config_hold``
   * - ``hold_subcarrier``
     - As ``hold_kept_at_reset``, judged by the link subcarrier testbench
     - The link subcarrier testbench

On the core side, ``tb/unit/core/run.sh`` lints ``core_subcarrier`` and
``output_path`` with every warning fatal, and runs the core subcarrier,
output path and tick pairing testbenches in Verilator, each case as a run of
its own that must print its ``PASS`` line. The core subcarrier testbench
drives one ``core_subcarrier`` with four lanes of 1,024-symbol frames,
written into behavioural skew buffers on 24 of every 25 cycles, and sends
each lane's report 6 cycles after its marker is written, as a tracker would.
Every beat written into the output FIFO is compared with the payload that
was sent. At every commit of every case, the latest report of each enabled
lane must carry the generation in use. The case below checks the generation
rule of a ``FRAME_LENGTH`` change (specification, Changing the mode in
operation).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Stimulus and expected result
   * - ``stale_generation``
     - The lanes, skewed by 0 to 12 symbols, lock and commit. The
       generation input steps 4 symbols before lane 0 writes the marker of
       frame 6, and the trackers restart 40 cycles (400 ns) later, so every
       lane raises its report of frame 6 with the old generation and it
       arrives after the step. Each lane then sends its unlock report and
       locks again at frame 10 with the new generation. No commit may
       follow the old reports, the frame in progress (5) ends with
       ``out_err``, frames 6 to 9 are not sent, and exactly one commit
       follows the reports of frame 10, after which frames 10 to 13 are
       clean and no lane is charged. The case fails unless exactly four
       reports of frame 6 with the old generation arrived after the step.
       The frame length input stays at 1,024, because the core takes the
       change from the generation alone

Both scripts take replacement files for ``rtl/`` from the folder that
``RTL_OVERRIDE`` names, and write their builds and logs into the folder that
``UNIT_OUT`` names (by default ``build/link/unit`` and ``build/core/unit``).
A file in that folder without a namesake in ``rtl/`` stops the run. The
planted-bug rows of the unit checks use both (see Planted bugs).

Planted bugs
------------

``make mutants`` and ``make mutants-release`` plant the faults of
``tests/mutants/table.tsv`` in copies of the design and run each row's check
on it (README, Planted bugs). The targeted rows replace one line each, to
break one rule of the design, and name the cases that must catch the fault.
Most rows are judged by cases of the top-level testbench, and two (m013 and
m014) by cases of the unit testbenches. They were found by running each
fault against the cases that exercise its rule, and a row names the shortest
case that failed, or one case in each direction where the rule has two. The
drawn rows name the case that failed first when they ran on every case of
short frames.

.. list-table::
   :header-rows: 1
   :widths: 7 27 17 37 7 5

   * - Row
     - Fault
     - Cases
     - First error on the faulty design
     - Run
     - Time (s)
   * - m003
     - ``clock_control``, core reset toggle with its condition inverted
     - ``snapshot``
     - ``DEVICE_ID`` never read back, last value ``0xffffffff``
     - CI
     - 64
   * - m004
     - ``register_file``, sticky status loop starting at lane 1, so lane 0
       keeps no sticky bit
     - ``swap_midframe``
     - Timed read of ``LANE_STATUS`` 0 returns ``0x125``, with bits 19:16
       at 0 against 6
     - CI
     - 78
   * - m007
     - ``frame_tracker``, case label of XQ in ``id_code`` raised from 1 to
       2, so the ID of XQ is never expected
     - ``snapshot``
     - Timed read of ``SC_STATUS`` 3 returns ``0xb3`` against ``0xff``
     - CI
     - 66
   * - m008
     - ``deframer``, a beat written at a squelch whenever the frame is
       being sent, whether a beat is held or not
     - ``error_gate``
     - Subcarrier 1 beat without ``out_sof`` outside a frame
     - CI
     - 65
   * - m009
     - ``frame_tracker``, successor rule of the lock check off
     - ``ber_other_down``, ``ber_other_up``
     - Subcarrier 1 sends a frame that is not listed, 1,012 beats with
       ``out_err``, because the 6,144-symbol line puts a sync word at
       every third expected position and its lanes keep lock
     - release
     - 81
   * - m010
     - ``deframer``, frame that opens on a missed marker sent with
       ``out_err`` clear
     - ``sync_corrupt``
     - Subcarrier 3 frame 3 ends with ``out_err`` 0 against 1
     - CI
     - 76
   * - m011
     - ``core_subcarrier``, no squelch at a ``FRAME_LENGTH`` change
     - ``mode_down``
     - Subcarrier 1 frame 2, which the write cuts, goes on after the write
       with other payload (beat 422 differs)
     - release
     - 74
   * - m012
     - ``frame_tracker``, reports sent with generation 0
     - ``basic``
     - Timed read of ``LANE_STATUS`` 5 returns 0 against 7, because the
       arbiter refuses every report after the setup's ``FRAME_LENGTH``
       write
     - CI
     - 76
   * - m013
     - ``alignment_arbiter``, generation filter of the reports off
     - Core unit case ``stale_generation``
     - Commit on the reports of frame 6 with generation 0 while generation
       1 is in use
     - CI
     - 98
   * - m014
     - ``frame_tracker``, no hold for the first configuration set after a
       link reset
     - Link unit case ``config_hold``
     - Tracker active while held after the start, 653 words with flags or
       events from cycle 1,184 and 2 reports
     - CI
     - 100
   * - m015
     - ``marker_barrier``, markers pass without waiting for each other, so
       a slip is not taken up at the marker
     - ``slips``
     - Subcarrier 0 frame 3 never seen, the bus goes on with frame 4
     - CI
     - 76
   * - m016
     - ``alignment_arbiter``, skew limit check one symbol short
     - ``skew_limit``
     - Timed read of ``SC_STATUS`` 0 returns ``0xf3`` against ``0xff``,
       because subcarrier 0 does not commit at a spread of 608
     - CI
     - 70
   * - m017
     - ``tineola_core``, link reset of every subcarrier on the request of
       one
     - ``clock_loss``
     - Subcarrier 1 frame 0 cut after 100 of 756 beats, with ``out_err``,
       when subcarrier 2 loses its clock
     - CI
     - 69
   * - m018
     - ``output_check``, output check word labelled with a count of its own
       tick flags
     - ``ticks``
     - No check word pair of lane 0 with equal sequence numbers
     - CI
     - 95

The times come from one run of ``make mutants`` at ``55afef7`` and one of
``make mutants-release`` at ``66131e9``, each started with an empty
``ccache`` and three rows at a time. Each includes the row's Verilator build
(about 55 s). The times of m013 and m014 come from the first runs of
``plant_bugs.py run --only m013 m014`` that built each row's unit
testbenches (at ``85d627e`` and ``7e01123``), with no earlier build of those
testbenches in ``ccache``. In ``make mutants`` at ``687c3fc``, with those
builds in ``ccache``, they took 25 and 29 s. Rows m005 and m006 change the
I/O type of two bus pins, and the constraint audit catches both in under a
second.

In those trial runs, before the table was committed, other cases gave the
following results. Every case named below passed on m010 and m015, and
failed on the other rows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Other cases run
   * - m009
     - ``other_length_down``, ``other_length_up``
   * - m010
     - ``slips``, ``error_gate``, ``brief_outage``, ``other_length_down``,
       ``other_length_up``
   * - m011
     - ``mode_up``, ``mode_in_reset``
   * - m015
     - ``basic``
   * - m016
     - ``skew_growth``
   * - m017
     - ``reset_link``, ``snapshot``
   * - m018
     - ``tick_squelch``

Rows m013 and m014 are judged by the unit testbenches, because no
top-level case can show either fault. As listed misses they were run on
``mode_down``, ``mode_up``, ``mode_in_reset``, ``ber_mode_down`` and
``ber_mode_up`` (m013) and on ``mode_in_reset``, ``reset_link``,
``ber_traffic_long`` and ``ber_traffic_short`` (m014), and every case
passed. Row m014 also passed ``lane_reset`` and ``reset_pin`` in the trial
runs.

* m013. Only a report raised between the generation step in the core and
  the restart of its tracker, a window of a few hundred nanoseconds, still
  carries the old generation when it arrives after the arbiter has cleared
  its reports. The model must give the same frames with every host action
  moved 1.2 us either way, so no case can aim the ``FRAME_LENGTH`` write at
  that window.
* m014. A frame length written during a link reset restarts the tracker
  when the configuration set arrives, a few link cycles after the release,
  so without the hold the tracker starts within the 0 to 0.4 us that every
  case allows. Only a ``THRESHOLDS`` write during the reset would show, for
  one frame, and the model takes ``THRESHOLDS`` from the setup only.

The core case ``stale_generation`` places the reports of all four lanes in
the window of m013, and the link case ``config_hold`` holds the
configuration set back for 1,834 cycles after the start and for 884 cycles
after a link reset, while a tracker without the hold searches and locks at
once. The exact fault of m014 (``config_seen`` tied to 1) never holds the
tracker. ``tb/unit/link/mutants.sh`` plants two other faults of the same
line (``hold_kept_at_reset`` and ``hold_without_set``), for which
``config_hold`` is also the case that must fail.

A unit check runs the whole script of its side with the faulty file in
``RTL_OVERRIDE``, and the row's unit cases must fail in it. A unit check that
passes on the faulty copy, or fails only in other cases, is an escape, and
one that fails without a failing case has not judged the row. The unit cases
that a row names must pass on the unmodified design, which runs the same
script beside the rows.

Row m009 is the only row judged at a bit error ratio of 3e-2. The other
cases of the mode, at 0 and 1e-3, catch it as well, because a line of the
other length keeps hitting every second or third frame at any ratio.

The check fails when an active row escapes. With the cases of m016 set to
``basic`` in an uncommitted table, ``plant_bugs.py run --only m016
--uncommitted`` planted the shortened skew check, every case passed, and the
run ended with ``m016 ESCAPED`` and ``0 of 1 planted bugs caught`` and exit
status 1. The same holds for a unit check. With the cases of m013 set to
``commit`` in a copy of the table, ``plant_bugs.py run --only m013
--uncommitted --table`` on that copy at ``687c3fc`` reported ``check
'unit-core' failed in stale_generation, but not in commit of the row`` and
``m013 ESCAPED``, and exited with status 1.

Primitive models
----------------

The models are written for simulation and stand for the parts of the ECP5
that the RTL instantiates.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Primitive
     - Model and simplifications
   * - EHXPLLL
     - Measures the ``CLKI`` period and, once it has been steady for 10 us,
       asserts ``LOCK`` and starts each enabled output at
       ``f_CLKI x CLKFB_DIV x feedback divider / (CLKI_DIV x output divider)``.
       The 10 us is a round figure, not the device's lock time. The output
       edges are ideal and phase-aligned to the ``CLKI`` edge at lock. ``RST``
       drops the lock. Phase, trim, dynamic phase and standby inputs are
       ignored, and the outputs are low until lock
   * - ECLKSYNCB
     - Passes ``ECLKI`` to ``ECLKO``. ``STOP`` is taken on the falling edge of
       ``ECLKI``, so the output stops low without a runt pulse
   * - CLKDIVF
     - Divides by 2 and is held low while ``RST`` is high. ``ALIGNWD`` is
       ignored, and any ``DIV`` other than ``"2.0"`` stops the simulation.
       ``CDIVX`` lags the edge clock by 100 ps, so the gearing has taken the
       bit of an edge before its word moves
   * - IDDRX2F
     - Samples ``D`` on both edges of ``ECLK``. On each rising edge of
       ``SCLK`` it presents the four bits from the ``ECLK`` rising edge that
       began the previous ``SCLK`` cycle, ``Q0`` being the earliest. The word
       boundary is therefore fixed by the CLKDIVF release and stays until the
       next gearing start-up. ``ALIGNWD`` is ignored
   * - ODDRX1F
     - Registers ``D0`` and ``D1`` on the rising edge of ``SCLK`` and drives
       ``D0`` while ``SCLK`` is high and ``D1`` while it is low
   * - DP16KD
     - Used by the metric RAMs in every run and by the output FIFOs where
       ``SYNTHESIS`` is defined, which is the four-state run. Two modes are
       modelled, both writing on port A only: 512 x 36 pseudo dual-port
       (byte enables on ``ADA3`` to ``ADA0``, the low half of the read word
       on the A pins) and 1024 x 18 (byte enables on ``ADA1`` and ``ADA0``).
       Each port has its optional output register, and a write leaves the
       read output of its own port unchanged, as the ``NORMAL`` write mode
       does. Any other mode stops the simulation. Contents start at zero

Every model register starts at zero, as the device's registers do after
configuration. The models have no delays other than the 100 ps of the CLKDIVF.

Four-state run
--------------

``--four-state`` runs the start-up of a case in Icarus, where registers
without a reset or an initial value are X. Because Icarus does not parse every
SystemVerilog construct of the RTL, the driver first elaborates the design in
yosys (``read_slang`` with the hierarchy kept, ``proc``, ``write_verilog``)
and simulates that Verilog with the same primitive models. Note that
``read_slang`` defines ``SYNTHESIS``, so the EBR instances of the output
FIFOs use the DP16KD model too, and the assertions that the RTL keeps for
simulation are left out. The run stops ``--stop-us`` microseconds after
the link clocks start, checks every frame seen so far as for a cut frame, and
does no end reads or final frame checks. The log is
``build/tb/logs/<name>.fourstate.log``.

Elaborated processes turn an ``if`` on an unknown condition into a
multiplexer with an unknown select, so the run is more pessimistic than an
event simulation of the source.

Simulation rate
---------------

The Verilator build takes 90 to 150 s, depending on the load of the machine.
A case then runs at 30 to 80 us of simulated time per second on one core, and
most cases take 5 to 13 s. ``ticks`` takes about 30 s. ``host_pins`` reads all
8,192 ``SNAPSHOT_DATA`` words after its streams end, 30 ms of simulated time
at about 180 us per second, and takes 160 to 280 s, so it sets the length of
the whole run and starts first. The eight cases of whole 6,144 and
4,096-symbol frames take 20 to 30 s each.

The six cases at 3e-2 simulate 0.67 to 1.08 ms each and took the times
below at commit ``a866d29``, three at a time on the shared machine
(``ber_traffic_long`` and ``ber_traffic_short`` again two at a time at
``8dfde4f``, with the longer clock outage).

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated time
     - Wall time
   * - ``ber_traffic_long``
     - 945 us
     - 44 s (34 s two at a time)
   * - ``ber_traffic_short``
     - 666 us
     - 27 s (23 s two at a time)
   * - ``ber_mode_down``
     - 716 us
     - 29 s
   * - ``ber_mode_up``
     - 765 us
     - 33 s
   * - ``ber_other_down``
     - 1,084 us
     - 47 s
   * - ``ber_other_up``
     - 756 us
     - 32 s

The model writes each of them in 30 to 62 s on one core, because it runs the
receiver at eight timing corners. At commit ``dbb4ddf`` the
Verilator build took about 2 min with two threads, and the 23 cases then
took 2 min 47 s with four processes. At commit ``78a7912`` the 32 cases took
182 s with six processes inside ``make ci`` on a machine with 15 cores.

The four-state run is much slower. The yosys elaboration takes about 3
minutes, and Icarus simulates the elaborated design at about 0.25 us per
second, so the start-up of ``basic`` up to 60 us after the link clocks start
(93 us of simulated time) takes about 6 minutes. It is not part of CI.

Subcarrier isolation
--------------------

``make isolation`` runs ``tb/unit/core/isolation.py`` on
``build/synth/tineola.json``, and ``make ci`` runs it after synthesis. A cell
under ``g_subcarrier[s]`` of the hierarchy belongs to subcarrier s, and every
other cell is shared. The check places every cell except the LUTs and carry
cells (flip-flops, RAMs and the clock and I/O primitives), then follows the
input cone of each register back through the LUTs and carry cells to
flip-flops, RAMs and ports. A shared register or a port ends a cone. The check
fails when a register of one subcarrier is fed from a register of another,
when a shared register is fed from one subcarrier and feeds another, and when
one register stands for registers of several subcarriers.

Each flip-flop or RAM is placed by the first of these rules that applies.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Rule
     - Cells placed
     - At ``c1719b9``
   * - Own name
     - An output net declared in the module of the cell's own process, from
       the cell's ``src`` and the nets' ``hdlname``. Input port names are left
       out, because they only alias the register that drives them
     - 53,386
   * - Memory name
     - Block and LUT RAMs, by their instance name
     - 48
   * - Deepest name
     - Flip-flops whose ``src`` has lost its RTL line, by the deepest name on
       their output that is not an input port
     - 500
   * - Source module
     - Flip-flops of a module whose instances all lie in one place. In this
       image every such module is shared
     - 976
   * - Connections
     - Flip-flops whose fan-in and fan-out reach the flip-flops and RAMs of
       exactly one subcarrier
     - 548
   * - Shared connections
     - Flip-flops whose fan-in and fan-out reach only shared cells, or, for a
       module that also has shared instances, several subcarriers with no
       path from one to another
     - 1,532

The fan-in and fan-out stop at the nearest flip-flops, RAMs and ports. The
connection rules run in rounds until nothing changes, so that a chain of
unnamed flip-flops is placed from both ends, and a cell is made shared only
when no more cells can be placed in a subcarrier. A flip-flop whose
connections reach two subcarriers is in conflict and fails the check, unless
its module also has shared instances and nothing of one subcarrier feeds it
while it feeds another. A flip-flop that no rule places is listed with its
reason and fails the check. At ``c1719b9`` no flip-flop is in conflict or
unplaced, and every one of the 38,279 LUT and carry cells lies in the input
cone of some register. The check takes about 10 s and 0.4 GB.

These limits apply:

* A cell placed by its connections takes the subcarrier of its neighbours,
  so a cross feed through it shows only when it reaches registers of both
  subcarriers.
* No path through two or more shared registers is followed. The output
  scheduler, which the specification lets the subcarriers share, passes the
  fill of one output FIFO into the reads of the others that way.
* Only ``g_subcarrier`` counts. The output FIFOs (``g_fifo`` of the output
  path), the clock monitors (``g_monitor``) and the lane capture cells of
  the top level (``g_link``) count as shared. Counted as their subcarriers',
  the output FIFOs fail, because synthesis merges the ``read_reset`` and
  ``write_reset`` registers of the four FIFOs into one of each, although
  the specification gives every subcarrier its own output FIFO.

``scripts/tests/test_isolation.py`` runs the check on a small netlist with
four subcarrier units and a shared unit, and ``make model-test`` runs it in
CI. It must pass on the clean netlist and fail on a feed through an unnamed
flip-flop, on a feed between named registers, on a feed through a shared
flip-flop and on a flip-flop that cannot be placed.
``tb/unit/core/test_isolation_netlist.py`` plants one feed in the netlist of
``make synth``, which you must run first. It wires the link configuration
reset of subcarrier 1 into the data input of a flip-flop of subcarrier 2
that only its connections place, and expects the check to fail on it.
``make isolation`` runs it after the check, so CI runs it too.

Release checks
--------------

Five make targets check the testbench and netlist side of a release, and
``make release`` runs all of them. ``make ci`` runs only ``coverage``, because
the other four take longer than CI allows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - Run
     - Result
   * - ``coverage``
     - Every case in Verilator with line coverage
     - ``build/coverage/summary.md``
   * - ``netlist-smoke``
     - The ``smoke`` case on the synthesized netlist in Verilator
     - ``build/netlist/logs/smoke.log``
   * - ``four-state``
     - The ``smoke`` case in Icarus with unknown values
     - ``build/four_state/logs/smoke.log``
   * - ``full-length``
     - 6,144-symbol and 4,096-symbol frames at +200 and -200 ppm in Verilator,
       without line errors and at a bit error ratio of 3e-2
     - ``build/full_length/summary.md``
   * - ``fold-equivalence``
     - Every synthesized module proved equal before and after the fold of its
       flip-flop controls
     - ``build/fold-equivalence/summary.md``

The ``smoke`` case is written by ``tb/release_cases.py`` through the model's
case writer, and a test in ``scripts/tests`` writes it again and compares it
with the committed files. It has 512-symbol frames, skew up to 40 symbols,
every bit offset, a tributary swap, inversions and four clock offsets, and
every subcarrier has shown its first full frame 24 us after the link clocks
start. ``make sim`` runs it with the other cases.

Line coverage
~~~~~~~~~~~~~

``tb/coverage.py`` builds the testbench again with ``--coverage-line``, with
a generated Verilator configuration that turns coverage off for every file
under ``tb/``. It runs every case four at a time, merges the coverage files
with ``verilator_coverage`` and passes the merged trace to
``scripts/coverage_summary.py``, which counts the covered lines of each file
of ``flow/rtl_files.f`` and writes the table. An annotated copy of the
sources is written to ``build/coverage/annotated``.

Verilator counts the statements of processes, one line for each branch of an
``if`` or ``case`` and each statement under it. It does not count continuous
assignments or instances, and it leaves out branches that end in ``$error``.
``tineola_top.sv``, ``tineola_core.sv`` and ``tineola_pkg.sv`` therefore have
no counted lines, and the figure says nothing about toggle, branch-condition
or expression coverage. The ``SYNTHESIS`` branch of ``fifo_memory.sv``, with
its DP16KD instances, is not compiled in this build and is not counted. The
netlist smoke test and the four-state check run it.

The check fails below 90% of the counted lines, when a case fails, when a
coverage file or the trace is missing, and on a record of the trace that it
cannot read. You exclude a line only by a row of
``tb/coverage_exclusions.tsv``, which gives the file, the exact text of the
line and the reason. A row without a reason, a row that matches no counted
line and a row that matches a covered line all fail the check, so the list
has to follow the RTL. The summary lists every excluded line with its reason
and every line that no case reaches. The figures of the latest run are in
``runs/coverage/README.md``.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tb/netlist_smoke.py`` reads ``build/synth/tineola.json`` into yosys and
writes it as a Verilog netlist. It then builds that netlist in Verilator with
the testbench and these models.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Model
   * - LUT4, LUT2, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - Yosys's ``cells_sim.v`` and the files it includes, read from
       ``yosys-config --datdir`` at run time with their ``specify`` blocks
       removed. A cell of the netlist without a model stops the build
   * - EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX1F
     - The models of ``tb/ecp5/``, as in every other run
   * - DP16KD
     - ``tb/netlist/DP16KD.v``, because ``cells_sim.v`` declares DP16KD as a
       black box. It models the 4, 9, 18 and 36-bit widths with the same
       width on both ports, byte enables at 18 and 36 bits, the ``NORMAL``
       and ``READBEFOREWRITE`` write modes and the output register, with
       contents starting at zero. Any other setting or initial contents
       stop the simulation

Synthesis merges the reset request registers of the top level into the
inputs of the reset synchronizers, which also carry the pin reset. The
netlist script names those inputs ``probe_core_reset``, ``probe_out_reset``
and ``probe_link_reset``, and the testbench times an access after a reset
from them through its ``TB_`` macros. Every other net and cell except the
ports and ``core_clk`` gets a short private name, because the escaped
hierarchical names multiply the size of Verilator's C++ several times.

The C++ of the flat netlist is compiled without optimization and in 16
groups, because at ``-Os`` its largest group alone takes over half an hour.

The ``smoke`` case must pass bit-exact with every check of the testbench. It
uses no ``access`` action, so the probes are compiled but not exercised.

Four-state check
~~~~~~~~~~~~~~~~

``tb/four_state.py`` elaborates the RTL in yosys as ``--four-state`` does
(see Four-state run) and builds it in Icarus with
``tb/four_state_monitor.sv`` as a second root module. It runs the whole
``smoke`` case, so the final frame checks and the drain apply as in any
other run. The monitor samples the outputs at every change and at every
``ref_clk`` edge and fails the run on an X or Z value of the outputs below
from the time given.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Outputs
     - Checked from
   * - ``out_clk_p``
     - The release of ``rst_n``
   * - ``out_valid``, ``out_sc``, ``out_sof``, ``out_eof``, ``out_err``
     - The first fall of ``out_reset_request`` after ``rst_n`` rises
   * - ``irq_n``, ``spi_miso``
     - The first fall of ``core_reset_request`` after ``rst_n`` rises

The core and out domains stay in reset until their PLLs lock, and their
clocks do not run before. The reset of their registers is asserted from
time zero, so the simulation has no edge that applies it before the first
clock edge, whereas the device holds the reset values from configuration.
The monitor therefore arms each group when the reset request of its domain
first falls, and it counts the unknown samples before that separately,
without failing on them. ``spi_miso`` has no output enable, so it is checked
at all times, selected or not. The monitor also fails the run when a
subcarrier shows no frame and when its closing line is missing.

In the elaboration, a register with a power-on value only and no reset is
known from time zero, whereas a register with an asynchronous reset stays
unknown until the first edge of its own clock, where it takes its reset
value. The device holds both at their values from configuration. A toggle or
counter with a power-on value only that samples reset logic on that first
edge therefore stays unknown for good in simulation, so the design keeps such
samples away from the first edge in one of two ways, both neutral on the
device.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Toggle or counter
     - Protection
   * - Request toggle of every ``cdc_handshake``
     - A send is taken only while the source domain is out of reset
       (``src_rst``). The output check words use no source reset, and their
       send register has a power-on value of 0 instead
   * - ``pulse_toggle`` and ``u_qualify_cross`` in ``clock_control``
     - ``CONTROL.core_reset`` and ``QUALIFY_TIME`` have power-on values equal
       to their reset values
   * - ``TICK_COUNT`` and the snapshot start count
     - They count only outside the pin reset

At ``bae27f8``, before these changes, the check failed because no
subcarrier showed a frame. With them it passes, with every subcarrier showing
its 3 frames and no unknown sample (``runs/four_state/README.md``).

Full-length runs
~~~~~~~~~~~~~~~~

``tb/full_length.py`` writes eight cases with the model into
``build/full_length/stimulus``, one for each product mode at each clock
offset, first without line errors and then at a bit error ratio of 3e-2 on
every lane, with every link of the case at that offset.

.. list-table::
   :header-rows: 1

   * - Case
     - Frame length
     - Links
     - Bit error ratio
     - Frames
     - ``QUALIFY_TIME``
   * - ``full_length_plus200``
     - 6,144
     - +200 ppm
     - 0
     - 20
     - 750
   * - ``full_length_minus200``
     - 6,144
     - -200 ppm
     - 0
     - 20
     - 750
   * - ``full_length_4096_plus200``
     - 4,096
     - +200 ppm
     - 0
     - 30
     - 400
   * - ``full_length_4096_minus200``
     - 4,096
     - -200 ppm
     - 0
     - 30
     - 400
   * - ``full_length_ber_plus200``
     - 6,144
     - +200 ppm
     - 3e-2
     - 20
     - 750
   * - ``full_length_ber_minus200``
     - 6,144
     - -200 ppm
     - 3e-2
     - 20
     - 750
   * - ``full_length_4096_ber_plus200``
     - 4,096
     - +200 ppm
     - 3e-2
     - 30
     - 400
   * - ``full_length_4096_ber_minus200``
     - 4,096
     - -200 ppm
     - 3e-2
     - 30
     - 400

Every case has frames on all 16 lanes, skew up to 600 symbols, every bit
offset, a tributary swap, inversions, the mode's ``QUALIFY_TIME``, the
reset values of ``THRESHOLDS`` and the minimum tick period, and 128,180
symbol times (1.03 ms) of stimulus. The testbench writes ``FRAME_LENGTH``
from the case's frame length. The lead-in of 4,700 symbols keeps the first
sync word later than the last possible tracker start in both modes, so the
expected frames do not depend on the start time. ``core_clk`` and ``out_clk``
come from the PLL models at 130 and 140 MHz. The cases with line errors
take their soft values from the model's channel at 3e-2, with seeds of their
own, so their sync words, ID and count fields and payload all carry errors.

The testbench is built with ``tb/full_length_monitor.sv``, which binds four
monitors into the design without changing it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Monitor
     - Figures
   * - ``bus_rate_monitor`` in ``tb_top``
     - Payload rate of each subcarrier over its whole frames, from its second
       ``out_sof`` to its last, and the ``out_clk_p`` rate. The first frame
       after a commit leaves later than the frames behind it by the commit
       latency, so it is left out
   * - ``reader_fill_monitor`` in every ``lane_reader``
     - Largest skew buffer fill behind the reader, and the cycles with its
       overflow flag set. The cycle after a load is left out, because the
       reader's registered fill still counts from the old address in it
   * - ``fifo_level_monitor`` in every ``output_fifo``
     - Largest write-side level, and the writes refused because the FIFO was
       full
   * - ``commit_monitor`` in every ``core_subcarrier``
     - Commits, and squelches before the first link clock stops. The link
       clocks stop at the end of the stimulus, which squelches every
       subcarrier, so the squelches after that are counted apart

A run passes when the case passes bit-exact, which also shows that no beat
is lost or repeated, when its end reads find every overflow and mismatch
counter at zero, one commit per subcarrier and no sticky overflow or
mismatch, and when the monitors show exactly one commit and no squelch per
subcarrier, at least 10 whole frames per subcarrier, exactly (L - 48) / 4
beats per measured frame, a total payload rate within 100 ppm of the offered
rate, no refused FIFO write, no overflow cycle and a fill below the overflow
limit of 1,536 words. L is the case's frame length, and the offered rate is
16 x 4 bits x the link symbol rate x (L - 48) / L, 7.939 Gb/s at 6,144
symbols and 7.908 Gb/s at 4,096 symbols with the links at +200 ppm. The
line errors do not change the offered rate, because the payload passes as
received.

The cases at 3e-2 check more. At that ratio the specification expects
errors in about 3% of the sync word symbols, a miss in about 1.6e-3 of the
locked frames and no loss of lock or squelch (Lock checks, and Frame length
modes), and the model's locked-run statistics saw no false slip either. The
end reads of the error-free cases hold at 3e-2 as they are, because a miss
or a disagreeing ID flags its marker but is no mismatch.

* Every lane reads locked with no sticky bit set in a ``LANE_STATUS`` read
  in the last 160 us of the stimulus. The stop of the link clocks clears
  every report and sets ``lock_lost``, so after the drain only the
  ``overflow``, ``mismatch`` and ``slip`` bits must be clear.
* After the drain the early slip, late slip, loss, overflow and mismatch
  counters of every lane read zero and the commit counter of every
  subcarrier reads 1.
* The frame, sync word error and miss counters are read unmasked. Their
  ratio, sync word errors over 32 times the frames in lock summed over the
  16 lanes, must lie within five binomial standard deviations of 3e-2, so a
  case whose line errors did not reach the design, or a counter that does
  not count them, fails. The misses are listed, not judged, because the
  bit-exact frames already carry the ``out_err`` of every frame that begins
  or ends on a miss.

The counters are latched on the tick, so these reads cover the run up to
the last tick before the link clocks stop (at most 126 us before), while
the commit monitor and the sticky bits cover the whole stimulus. The table
of all eight runs, with columns for the frame length, the bit error ratio,
the commits and the squelches, and a second table of the sync word errors,
is written to ``build/full_length/summary.md``. The figures of the latest
run are in ``runs/full_length/README.md``. A failing run that stops with
``$fatal`` prints no monitor figures.

``FULL_LENGTH_JOBS`` sets the cores in use and defaults to 4, one process
per case. The model writes the cases with the same number of processes,
and while Verilator builds the testbench the build takes half of them. You
can name cases on the command line of ``tb/full_length.py`` to run only
those.

Equivalence of the folded controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis stops ``synth_ecp5`` before ``map_ffs``, folds every synchronous
reset of fewer than 8 loads and every clock enable of fewer than 4 into the
data logic with ``flow/fold_controls.ys``, and then runs ``map_ffs`` and the
rest. ``make fold-equivalence`` proves that the fold changes no function.
``flow/fold_equivalence.tcl`` reads the RTL with the hierarchy kept, as
``make synth-units`` does, maps it up to ``map_ffs``, keeps that design, and
applies the fold. For every synthesized module (one per instance) it copies
the module before the fold as the gold and after it as the gate. A module
whose wires, cells and connections are the same on both sides, in whatever
order, is taken as unchanged. Every other module goes into an equivalence
module built by ``equiv_make`` and is proved with ``equiv_simple`` and
``equiv_induct``, one cycle deep. When points stay unproven, the proof is
run again with the internal names matched as well (``equiv_make -inames``)
and identical cells merged (``equiv_struct -fwd``), because a distributed RAM
read through an unnamed register otherwise stays two unrelated functions.
``scripts/fold_equivalence.py`` then fails on any unproven point, on a changed
module with no point at all, on a module with no result, and on a missing or
unreadable table, and it writes the changed modules to
``build/fold-equivalence/summary.md``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Treatment in the proof
   * - Matched points
     - Every output and every named wire of the module, register outputs
       included, must have the same value in both designs in the next cycle
       for every input, given equal matched points in the cycle before
   * - Carry cells (CCU2C)
     - Mapped to logic on both sides by ``flow/fold_equivalence_cells.v``,
       because the solver has no model of them
   * - Block and distributed RAM, clock and I/O primitives, submodule
       instances
     - Unknown cells whose outputs are free inputs of the proof. A copy that
       differs between the sides therefore leaves its points unproven, which
       fails the check, and never proves a false point
   * - Asynchronous resets
     - Turned into synchronous ones by ``async2sync`` on both sides
   * - Clocks
     - Every register steps in the same cycle

The following is not proved.

* The flat image of ``make synth``. The fold there counts the loads of a
  control across module boundaries, so it folds a different set of controls
  than the hierarchical run does, with the same command and thresholds. Only
  the ``smoke`` case on the synthesized netlist checks that fold.
* Initial values. ``equiv_induct`` shows that the two designs never diverge
  once their matched points agree, and a power-on value that the fold changed
  would not be seen.
* Clock pins. Because every register steps in the same cycle, a fold that
  moved a register to another clock or clock edge would not be seen.
* Timing, which the routed runs check.

``make fold-equivalence-planted`` runs the same proof on a copy of the fold
script that afterwards gives one clock enable flip-flop the inverted enable
polarity (``chtype -set $_DFFE_PN_`` on one ``$_DFFE_PP_`` cell), and passes
only when the proof fails on it. At commit ``3d23c36`` the planted fold
inverted the enable of one flip-flop in the frame tracker of lane 0 of
subcarrier 1, and 1 of the 5,634 points of that module stayed unproven,
the only failure of the run.

At commit ``3d23c36`` the proof passed in 28 minutes on one core. Of the 384
modules, 226 were left unchanged by the fold and 158 were proved equal, with
76,688 of 76,688 points proven. The flip-flops with a synchronous reset or a
clock enable fell from 31,936 to 31,027, and a flip-flop that lost only one of
the two is still counted among them.

Because the proof takes far longer than the two minutes that CI could give
it, only ``make release`` runs it.

Run times
~~~~~~~~~

The figures below come from one run of each target at commit ``60abdd0``
(``e4de4eb`` for ``netlist-smoke`` and ``103d920`` for ``full-length``) on
the shared machine, with four processes at most.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Wall time
   * - ``coverage``
     - 2 min 48 s from an empty build folder, of which the cases take under
       two minutes
   * - ``netlist-smoke``
     - 12 min 13 s after ``make synth``. Yosys writes the netlist in about
       20 s, the Verilator build takes the rest, and the ``smoke`` case runs
       in 30 s at 2.3 us of simulated time per second
   * - ``four-state``
     - 3 min 25 s. The elaboration takes about a minute, and Icarus runs the
       69 us of the ``smoke`` case in 149 s
   * - ``full-length``
     - 4 min 56 s from an empty build folder for the eight cases, with a
       load average of 22 from other jobs. The Verilator build takes 97 s on
       two threads while the model writes two cases at a time, the model
       writes each case in 55 to 61 s, and each run takes 50 to 65 s for
       1.42 ms of simulated time without line errors and 1.97 ms with them
