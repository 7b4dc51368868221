Host programming guide
======================

The line card's controller runs the image through its register file over
SPI. The image finds, aligns and deframes the sixteen lanes by itself, so in
normal operation you configure it once, train the input delay of every lane
at bring-up, and then watch its status, its counters and its check words.
The registers, their fields and the SPI protocol are given in
:doc:`interface`, and the behaviour behind them in :doc:`specification`.

Every procedure of this guide is a function of the host driver
``sw/tineola_driver.c``, declared in ``sw/tineola_driver.h``. The testbench
runs the same driver against the RTL, and the host tests run it against a
model of the device, so the code that you link is the code that was
verified. This guide describes what each function does at the registers and
what you do with its results. The driver takes every address and field from
the generated header ``sw/tineola_regs.h``, and in the text a field is
written as ``REGISTER.field``.

Lane ``4s + k`` is data lane ``k`` of subcarrier ``s``. Waits are given in
frames of the mode in use, 49.152 us at 6,144 symbols and 32.768 us at
4,096 symbols. A subcarrier sends payload again within 8 frames of a
returning clock or lane, of a mode change or of a move of its input delay,
and this guide calls that the relock budget. ``M`` is
``THRESHOLDS.loss_frames``.

Each procedure names the testbench cases that run it against the RTL. The
cases are folders under ``tests/cases`` and are described in :doc:`vectors`.

The driver
----------

The driver is C99 and also compiles as C++. It allocates nothing, uses no
floating point and keeps no state of its own: everything it remembers is in
a ``tineola_context`` that you own and pass to every call. It reaches the
device through three functions that you supply.

.. code-block:: c

   typedef struct tineola_hooks {
     void *user;
     uint32_t (*read)(void *user, uint16_t address);
     void (*write)(void *user, uint16_t address, uint32_t value);
     uint64_t (*wait_us)(void *user, uint32_t microseconds);
   } tineola_hooks;

   int tineola_init(tineola_context *context, const tineola_hooks *hooks);

``read`` and ``write`` are one SPI transfer each. ``wait_us`` waits the given
time and returns your microsecond clock after the wait, and ``wait_us(0)``
only reads the clock. Every wait of the driver is bounded by this clock,
and every poll calls ``wait_us``, so a clock that does not advance is the
only way to hang it.

A ``timeout_us`` counts from the call. The driver reads the clock before
every register access of a timed procedure and makes the access only while
time is left, and it cuts every wait to the time left. A procedure that
times out therefore returns no later than its limit plus one SPI transfer.
Note that a limit shorter than the writes that a procedure starts with can
leave some of them unmade, and the procedure then returns
``TINEOLA_TIMEOUT``. ``tineola_frame_us`` gives the time of a number of
frames, rounded up to whole microseconds, from the frame length that the
driver last read or wrote. If you allocate the context from a language that
cannot see the header, ``tineola_context_size`` returns its size.

Every function returns one of these values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Meaning
   * - ``TINEOLA_OK``
     - The procedure completed
   * - ``TINEOLA_PARTIAL``
     - The training completed but left some lanes of the mask not trained
   * - ``TINEOLA_TIMEOUT``
     - A wait ran past its bound. The results hold what was found
   * - ``TINEOLA_NO_DEVICE``
     - ``DEVICE_ID`` never showed the design
   * - ``TINEOLA_BAD_ARGUMENT``
     - A pointer, mask, lane or frame length is not valid. Nothing was written
   * - ``TINEOLA_FAILED``
     - The procedure ran but its result is bad, for example a training in
       which a whole subcarrier stayed untrained, or a check word that
       differs

The driver is not reentrant on one context. If your interrupt handler calls
``tineola_service_interrupt``, keep it from running during another call on
the same context.

Power-up and configuration
--------------------------

The SPI slave serves no transfer while the core is in reset, and a read then
returns all ones. Every configuration register returns to its reset value
on the pin reset, and only on it. The reset values select the 6,144-symbol
mode with the shipped thresholds.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Register
     - 6,144 symbols
     - 4,096 symbols
     - Note
   * - ``QUALIFY_TIME``
     - 750 (reset value)
     - 400
     - Written before ``FRAME_LENGTH``
   * - ``FRAME_LENGTH``
     - 6144 (reset value)
     - 4096
     - Other values are for tests only
   * - ``THRESHOLDS``
     - ``0x00050305``
     - Same
     - ``sync_errors`` 5, ``lock_hits`` 3, ``loss_frames`` 5 (reset value)
   * - ``SKEW_LIMIT``
     - 608 (reset value)
     - Same
     - Covers 600 symbols of skew and seven slips
   * - ``TICK_PERIOD``
     - Your interval
     - Same
     - In core cycles of 130 MHz. The reset value is 13,000,000 (100 ms)
   * - ``START``
     - As needed
     - Same
     - See Start and lock monitoring
   * - ``LANE_CONTROL``
     - As needed
     - Same
     - See Per-link gating and the disable mask
   * - ``DELAY_TRIM``
     - Trained targets
     - Same
     - Every target returns to 0 on the pin reset
   * - ``CONTROL``
     - ``auto_start`` and ``irq_enable`` set
     - Same
     - ``auto_start`` is kept set on every write

Fill a ``tineola_config`` and call ``tineola_power_up`` after every pin
reset. A zero field selects the register's reset value, except the masks and
the targets, which are written as given.

.. code-block:: c

   int tineola_power_up(tineola_context *context, const tineola_config *config,
                        uint32_t timeout_us);
   int tineola_wait_committed(tineola_context *context, uint8_t subcarrier_mask,
                              uint32_t timeout_us);

``tineola_power_up`` takes these steps.

1. Poll ``DEVICE_ID`` until its design field reads ``0x7D5E``, for at most
   ``timeout_us``.
2. Hold every link domain in reset by setting ``CONTROL.link_reset`` to
   ``0xF``, with ``CONTROL.auto_start`` kept set. No tracker then searches
   with a partial configuration.
3. Write the configuration, ``QUALIFY_TIME`` before ``FRAME_LENGTH``, then
   ``LANE_CONTROL`` and the ``DELAY_TRIM`` targets of every lane. Use the
   targets that the last training found, or 0 before the first training.
4. Clear ``CONTROL.link_reset`` and set ``CONTROL.irq_enable`` if the
   configuration asks for it. Each link domain qualifies its clock, takes
   the whole configuration, walks every lane's delay to its target and then
   starts its trackers. The driver also clears ``CORE_STATUS.reset_seen``.

The ``timeout_us`` of ``tineola_power_up`` bounds the wait for
``DEVICE_ID`` only, and the configuration writes that follow are always
made in full, so the device is never left half configured.

Then call ``tineola_wait_committed`` for every subcarrier, with a timeout of
at least the relock budget. Before the first training a lane may not commit
at all (an edge-aligned front end, for example), so train before you treat a
time-out as a fault.

``driver_bringup`` runs this sequence through the driver. ``reset_link``
holds one link domain in reset and releases it, and ``mode_in_reset`` writes
``FRAME_LENGTH`` while a link domain is held, so the new length applies from
its first search. ``host_pins`` reads ``DEVICE_ID`` at the highest SCLK rate,
and ``reset_pin`` repeats the configuration after two pin resets.

Delay training
--------------

Each data lane passes a delay element between its input buffer and its
gearing. Its load value balances the forwarded clock's insertion delay, so a
front end that centres its clock in the data eye is sampled in the middle of
the bit at a target of 0. You trim a lane by a signed number of taps from
that load value, which takes up board skew, front-end skew and a front end
that forwards an edge-aligned clock. The applied offset can run from -11 to
+116 taps, and one bit time (2 ns) is 80 taps. Both figures are assumed
(specification, Input delay).

.. list-table:: ``DELAY_TRIM``, one register per lane
   :header-rows: 1
   :widths: 16 10 10 64

   * - Field
     - Bits
     - Access
     - Meaning
   * - ``target``
     - 7:0
     - RW
     - Signed taps from the load value. A target outside the range walks
       to its end
   * - ``offset``
     - 15:8
     - RO
     - Signed taps applied
   * - ``busy``
     - 16
     - RO
     - A walk is pending or running, or the link domain is in reset
   * - ``cflag``
     - 17
     - RO
     - The last walk stopped at an end of the range

Walks
~~~~~

A write of ``target`` reaches the lane's link domain with the rest of the
configuration, and the lane's sequencer walks the delay to it one tap at a
time. When ``busy`` is clear, ``offset`` holds the taps applied. A walk that
reaches an end of the range stops there with ``cflag`` set and ``offset`` at
that end, short of the target you wrote.

.. code-block:: c

   int tineola_set_targets(tineola_context *context, uint16_t lane_mask,
                           const int8_t target[TINEOLA_LANES], uint32_t timeout_us);

``tineola_set_targets`` writes the targets of the masked lanes and waits
until each reads ``busy`` clear with ``offset`` equal to its target. It
returns ``TINEOLA_FAILED`` when a walk stopped at an end of the range.

Inside the data eye a move changes no data, but the frame in which it falls
leaves with ``out_err``. A move whose sample point crosses a bit transition
shifts the lane's bit stream by one bit. The lane then either loses lock and
reacquires, which squelches its own subcarrier, or takes the new rotation
while still locked, and the frames damaged by the shift leave with
``out_err``. Either way the subcarrier sends clean frames again within the
relock budget, and the other subcarriers are not touched. You should therefore
trim in bring-up or in a maintenance window.

The delay keeps its target through the events of normal operation.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Delay
   * - Link reset or lost clock
     - Loaded during the reset and walked back to the target before the
       lane's trackers start, at most 4.1 us, inside the relock budget
   * - Lane reset, ``LANE_CONTROL.disable``
     - Unchanged
   * - Core reset
     - Unchanged. ``busy`` reads 1 until the status arrives again, a few
       cycles after the release. A target written during a core reset is
       refused
   * - Pin reset
     - Every target returns to 0

So after a pin reset you must write the trained targets again, and after
any other reset you need not.

The walks are run by ``trim_traffic`` (a target written in traffic, which
drops only the lane's own subcarrier), ``walk_reset`` (the walk after a link
reset and a lost clock), ``walk_range`` (walks to both ends of the range,
with ``cflag``) and ``walk_core_reset`` (a core reset in the middle of a
walk, with a status read in the first cycle after it).

Training
~~~~~~~~

.. code-block:: c

   int tineola_train(tineola_context *context, uint16_t lane_mask,
                     tineola_training *training);

``tineola_train`` trains the masked lanes side by side in lock step. Each
step moves every active lane to its own next tap and then takes one reading
of all of them. The driver clears ``CONTROL.irq_enable`` for the training,
because every reading resets the lanes on purpose, and restores it at the
end.

1. Read ``FRAME_LENGTH`` and ``THRESHOLDS.loss_frames``, which time the
   waits.
2. Find the range of each lane. Write a target of -128 and wait for
   ``busy`` clear with ``cflag`` set, and ``offset`` is the low end. Then
   write 127 in the same way for the top. A lane whose walk shows no
   ``cflag`` is not trained.
3. Scan upward from the low end in coarse steps of 4 taps to the top.
   Wherever two neighbouring readings differ (open with even parity, open
   with odd parity, closed), halve the interval between them with further
   readings until the boundary lies between adjacent taps. A coarse step can
   pass over a narrow zone, but the parity then differs on its two sides and
   the halving finds it.
4. Let the taps between two readings of the same state take that state, and
   list the crossings (below).
5. Measure the bit and the duty-cycle offset, and place every lane by the
   bounded rule, or else the one-zone rule, or leave it at target 0 as not
   trained.
6. Write the targets, wait for ``busy`` clear and ``offset`` equal to each
   target, and restart the acquisition of the masked lanes. Then poll
   ``SC_STATUS`` of each masked subcarrier until it reads uncommitted, for
   at most ``M`` + 8 frames, and then until it is committed again, for at
   most ``M`` + 8 frames. A subcarrier with an enabled lane that was not
   trained cannot commit, so it is not waited for. Clear the sticky bits of
   the masked lanes.

.. list-table:: Results of ``tineola_train``
   :header-rows: 1
   :widths: 24 38 38

   * - Result
     - When
     - What you do
   * - ``TINEOLA_OK``
     - Every masked lane was trained and every masked subcarrier committed
       again
     - Keep the targets in the line card's own storage for the next
       power-up
   * - ``TINEOLA_PARTIAL``
     - The training finished, but the lanes in ``untrained`` were not
       trained and stay at target 0. Every masked subcarrier kept at least
       one trained lane
     - Check each untrained lane. A dead lane is disabled with
       ``tineola_set_lane_control`` so that its subcarrier commits with
       erasures in its slot. Keep the other targets
   * - ``TINEOLA_FAILED``
     - No masked lane was trained, a masked subcarrier has no trained lane,
       or the scan could not complete (a lane had more than 32 void readings
       or showed no end of its range). ``untrained`` still lists the lanes
     - Check the forwarded clocks and the links, then train again. Report
       the board if the result repeats
   * - ``TINEOLA_TIMEOUT``
     - A walk did not reach its target, or a subcarrier whose lanes were
       all trained (or disabled) did not commit again
     - Check the subcarrier's status and train again

Reading one tap
~~~~~~~~~~~~~~~

A reading tells whether the lane can take and hold lock at the tap where it
sits, and with which rotation. A step reads all active lanes together.

1. Write the targets that change. Poll ``DELAY_TRIM`` of each lane until
   ``busy`` is clear and ``offset`` equals the target, for at most 2 frames
   and 20 us. A lane that does not get there is void in this step, and its
   target is written again in the next.
2. Write 1 to ``CORE_STATUS.reset_seen``, then read ``CORE_STATUS`` for
   ``length_writes`` and read ``FRAME_LENGTH``.
3. Restart the acquisition of each lane: set ``LANE_CONTROL.lane_reset``,
   with the lane's other bits as the driver last wrote them, and clear it.
   Then write 1 to ``LANE_STATUS.lock_lost`` of each lane.
4. Poll ``SC_STATUS`` of the subcarriers involved, for at most ``M`` + 8
   frames, until the lane's bit of ``locked`` is set. A poll that shows
   ``clock_good`` or ``link_ready`` clear voids the subcarrier's lanes.
5. From each lane's lock, watch ``M`` + 1 frames and then read its
   ``LANE_STATUS``. With ``locked`` set and ``lock_lost`` clear the tap is
   open, with the parity of bit 0 of ``rotation``. A lane that never locked,
   or lost lock, is closed at the tap.
6. Check the end. ``DELAY_TRIM`` must show ``busy`` clear and ``offset``
   equal to the target, ``CORE_STATUS.reset_seen`` must be clear, and
   ``CORE_STATUS.length_writes`` and ``FRAME_LENGTH`` must be unchanged.
   Otherwise the reading is void, and it is repeated at the same tap. A
   write of ``FRAME_LENGTH`` that a later write restored leaves the value
   as it was, but not the count.

The lane reset in step 3 matters at the product frame lengths. A lane that
was locked at the previous tap stays locked after a move into a zone until
``M`` sync words are missed, and at 6,144 symbols that loss can come up to
``M`` + 2 frames after the move, later than the end of the reading. Without
the reset about a third of such readings would find a closed tap open. A
core reset is seen by ``reset_seen``, which the core sets at its own reset,
and every write of ``FRAME_LENGTH``, also one that leaves or puts back the
same value, steps ``CORE_STATUS.length_writes``. A lane with
more than 32 void readings is not trained.

Crossings and the two clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sync word, ID and count are read from the sign bits, which one edge of
the forwarded clock takes, so a reading sees only the edge that carries the
sign at the lane's present rotation. The rising edge takes bits 0 and 2 of
the gearing's word and the falling edge bits 1 and 3, so an even rotation
means that the sign comes from the rising edge. A higher tap delays the data,
so each edge samples an earlier bit, and every edge has a transition zone
once a bit. The falling edge's zones lie ``D`` taps from the rising edge's,
where ``D`` is the duty-cycle offset of the forwarded clock in taps,
positive when the falling edge's zones lie higher. The zones therefore come
in pairs, one pair a bit, with a lower zone and an upper zone ``|D|`` apart,
each ``W`` taps wide.

Crossing a pair moves the sign to the other edge and changes the parity of
the rotation, so the pairs alternate between two kinds.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Pair
     - Sign on the lower edge (sign edge first)
     - Sign on the upper edge (other edge first)
   * - Reading
     - Closed from the lower zone's entry to the upper zone's exit
     - A crossing of no width at the upper zone's entry, where the parity
       changes. Closed from the upper zone's entry to the lower zone's exit
       when ``|D|`` < ``W``
   * - Parity before it
     - The lower edge's
     - The upper edge's
   * - Middle of a closed reading
     - Middle of the pair
     - Middle of the pair

When the other edge has crossed, it takes the same bits as the sign edge, so
two rotations of one frame position, or of positions one symbol apart, carry
the sync word. The tracker locks the lowest qualifying rotation, and the one
of the sign edge always qualifies first, so the parity holds until the sign
edge enters its zone. The driver relies on this. It also assumes that both
edges' zones are equally wide, and the order of the gearing's bits above,
which decides only the sign of the reported duty offset.

A crossing is a closed run, or a change of parity between adjacent open
taps. Its first tap is the first closed tap, or the first tap of the new
parity, and its next tap is the first open tap after it. A closed run that
starts at the low end or reaches the top is cut by the range.

For example, take rising zones at taps 20 and 100, a zone width of 6 taps
and a duty offset of 16 taps (400 ps). With ``D`` = +16 the falling zones lie
at 36 and 116. A lane with the sign on the rising edge below tap 17 reads
closed from 17 to 38 and changes parity without a closed tap at 113, and the
best tap is 68. With ``D`` = -16 the falling zones lie at 4 and 84, the same
lane changes parity at 17 and reads closed from 81 to 102, and the best tap
is 52. The two zones of a pair do not overlap in either case, so the
crossing of no width shows nothing of the lower zone.

Bit and duty-cycle offset
~~~~~~~~~~~~~~~~~~~~~~~~~

The driver measures the bit from every lane that shows two whole crossings
of one kind, both closed or both of no width. Their middles lie a whole
number of bits apart (two closed crossings are the two kinds of one bit when
the zones overlap, two of no width lie two bits apart). The sum of these
spacings over the sum of their bits, in whole taps, replaces the nominal
80 taps for every lane, in both rules. With a 25 ps step the range shows
two zones of one edge only where the zones of a pair overlap.

It measures the duty-cycle offset of each subcarrier from every lane with
two adjacent crossings of the two kinds, because the four lanes of a
subcarrier share its forwarded clock.

* A closed crossing and one of no width. The first tap of the closed one is
  the lower zone's entry, and that of the other is the upper zone's entry
  one bit over, so their spacing is the bit plus ``|D|`` when the crossing
  of no width lies higher, and the bit minus ``|D|`` when it lies lower. A
  closed crossing cut at the top still gives its first tap.
* Two closed crossings. The wider is the pair with the sign edge first,
  ``W`` + ``|D|`` wide, and the narrower is ``W`` - ``|D|`` wide, so ``|D|``
  is half their difference.

The sign of ``D`` comes from the parity before the closed crossing with the
sign edge first, which names the lower edge: even parity, the rising edge
lower, makes ``D`` positive. The same crossings give ``W`` (the closed width
less ``|D|``). The mean over the subcarrier's lanes is used, and a
subcarrier without such a lane is placed with ``D`` = 0 and ``W`` = 6 taps,
half the widest assumed zone.

Placement
~~~~~~~~~

Bounded rule. Only an open run between two crossings that were read is
bounded. Where the zone of the edge without the sign cannot be seen, it is
placed from what was read.

* After a closed crossing with the sign edge first, the run begins at its
  next tap, where both edges are clear.
* After a closed crossing with the other edge first, the upper edge stays in
  its zone for ``|D|`` taps past the next tap, so the run begins there. The
  kind of a closed crossing follows from the parity before it (or after it,
  for a crossing cut at the low end) and the sign of the subcarrier's
  ``D``, both taken from the same rotation parities, so the order of the
  gearing's bits does not enter. Before a closed crossing with the other
  edge first, the run ends ``|D|`` taps below its first tap in the same way.
* After a crossing of no width the upper edge is still in its zone. Its zone
  ends one bit after the next tap of a neighbouring closed crossing, or, with
  none, 12 taps after the change (the widest assumed zone).
* The run ends at the tap before the next crossing's first tap, lowered to
  the tap before the lower zone one bit above the first tap of the crossing
  below (or one bit below the crossing after next).
* A run whose end of the other edge cannot be placed, that is bounded only
  by an end of the range, or that begins at a crossing cut by the low end of
  the range, is left to the one-zone rule.

Where the subcarrier's ``D`` was not measured, it is taken as 0, so a
closed crossing with the other edge first is then read as one with the sign
edge first and its run is placed up to ``|D|``/2 off centre.

The target is the centre of the widest run left, the low end plus half the
width, rounded down.

One-zone rule. A lane with a crossing in range but no bounded run is placed
half a bit from the middle of that crossing's two zones. For a closed
crossing the middle is the middle of its closed taps, and with the other edge
first both zones reach ``|D|`` past its closed taps, which the margin
counts. For a crossing of no
width the upper zone begins at the change and is ``W`` wide, and the lower
zone lies ``D`` taps away on the edge that the parity before the change
names, so the middle lies ``|D|``/2 below the upper zone's middle. The
target lies on a side whose open run next to the crossing is at least half a
bit wide and inside the range. Where both sides qualify, it takes the one
nearer the load value, which keeps a centred front end near target 0.
Only crossings with both ends inside the range are used.

Not trained. A lane with no crossing, with only crossings cut by the range,
or with no open run of half a bit keeps target 0. A dead lane reads closed at
every tap and is not trained.

.. list-table:: ``tineola_lane_training``, one per lane
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Meaning
   * - ``target``
     - Target written, 0 for a lane not trained
   * - ``rule``
     - ``TINEOLA_RULE_NOT_TRAINED`` (0), ``TINEOLA_RULE_BOUNDED`` (1) or
       ``TINEOLA_RULE_ONE_ZONE`` (2)
   * - ``margin``
     - Taps from the target to the nearest zone of either edge as the rule
       placed them, rounded down. A bounded lane's zones begin next to its
       run, and a one-zone lane's are its crossing and the pair one bit over
   * - ``low_end``, ``high_end``
     - The run used: the taps clear of both edges for the bounded rule, the
       open run on the chosen side for the one-zone rule
   * - ``readings``, ``voided``
     - Readings taken at the lane, void ones included, and void readings
   * - ``placed_end``
     - 1 for a bounded lane whose run ends at a zone of the edge without the
       sign that was placed (from ``D``, from a closed crossing one bit
       away, or from the widest assumed zone) rather than read

.. list-table:: ``tineola_training``, the device
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``bit_taps``
     - Bit in taps used by both rules
   * - ``bit_measured``
     - 1 when ``bit_taps`` was measured, 0 for the nominal 80
   * - ``duty_measured``
     - Subcarriers whose duty-cycle offset was measured, one bit each
   * - ``duty_taps``
     - Duty-cycle offset of each subcarrier, positive when the falling
       edge's zones lie above the rising edge's
   * - ``steps``, ``elapsed_us``
     - Lock steps taken and time of the whole training
   * - ``untrained``
     - Masked lanes that were not trained, one bit each, left at target 0

Act on each lane by its rule.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - What you do
   * - Bounded
     - Use the target. Its margin is the one that :doc:`io_timing` gives
       after training, the row with a placed end where ``placed_end`` is 1,
       and the row of an unmeasured offset where the subcarrier's bit in
       ``duty_measured`` is clear
   * - One zone
     - Use the target, with the smaller margin of the I/O budget for these
       lanes. Where the subcarrier's duty offset was not measured, the
       budget charges the whole assumed offset to them
   * - Not trained
     - The lane stays at target 0 and is listed in ``untrained``. Check the
       lane. If it is dead, disable it (see Recovery) so that its subcarrier
       commits with erasures in its slot

Taking the centre from the sign edge alone would leave the other edge, which
takes bits 2 and 0 of every symbol, inside its zone when the forwarded
clock's duty cycle is off. Lock, sync word errors and check words would stay
clean while the FEC decoder received corrupted magnitudes. Placing both
edges' zones avoids that.

Partial scan
~~~~~~~~~~~~

.. code-block:: c

   int tineola_scan_taps(tineola_context *context, uint16_t lane_mask,
                         int8_t low, int8_t high, tineola_scan *scan);

``tineola_scan_taps`` reads every tap from ``low`` to ``high`` on the masked
lanes with the same reading as the training, and fills
``scan->state[lane][tap - low]`` with ``TINEOLA_TAP_OPEN_EVEN``,
``TINEOLA_TAP_OPEN_ODD`` or ``TINEOLA_TAP_CLOSED``. A tap outside the range
stays ``TINEOLA_TAP_UNKNOWN``. It leaves the lanes at the targets that they
had before the scan and waits for their subcarriers as the training does.
Use it to look at one crossing closely, for example in the 4,096-symbol mode.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What the training meets
   * - ``train_offsets``
     - A different data-to-clock offset and jitter zone on every lane, and
       an edge-aligned front end on subcarrier 1, which cannot commit at the
       load value and is bit-exact after training
   * - ``train_duty``
     - Falling edges of subcarrier 2 moved by 400 ps, on which training from
       the sign edge alone would corrupt the magnitude bits
   * - ``train_interrupt``
     - A lost clock on subcarrier 3 and a ``FRAME_LENGTH`` write and its
       return during the scan, with every lane's eye leaving a run cut by an
       end of the range
   * - ``train_centred``
     - Front ends that centre their clock, so lanes see one zone in range
       and are placed by the one-zone rule, with both edge orders
   * - ``train_ber``
     - Training at a bit error ratio of 3e-2 on every lane
   * - ``train_core_reset``
     - A core reset during a reading, which is voided and repeated
   * - ``train_4096``
     - A zone crossing read at 4,096 symbols by a partial scan

Each training case checks the reported rule and that every trained target
lies in the window that the model derives from the lane's eye, and then
compares at least 32 frames of every subcarrier bit for bit. The training
cases run in ``make sim-training``, outside CI, and the host tests run the
training in CI against a model of each lane's readings.

Start and lock monitoring
-------------------------

A subcarrier commits once every enabled lane is locked with distinct IDs
and a marker spread within ``SKEW_LIMIT``, and its output then starts under
the start condition.

.. list-table:: ``SC_STATUS``, one register per subcarrier
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``clock_good``
     - 0
     - The forwarded clock is inside its window
   * - ``link_ready``
     - 1
     - The link domain is out of reset
   * - ``committed``
     - 2
     - The read pointers are committed
   * - ``started``
     - 3
     - The start condition has been met
   * - ``locked``
     - 7:4
     - Lock of each lane, bit ``k`` for lane ``4s + k``

A healthy subcarrier reads ``0xFF``. ``LANE_STATUS`` gives each lane's locked
ID, polarity and rotation and the multiframe count of its latest report.

With ``CONTROL.auto_start`` set, every subcarrier is armed when the core
leaves reset. Output of an armed subcarrier starts at its commit frame, or,
when ``START.value_enable`` is set, at the first frame after the commit whose
multiframe count equals ``START.value``. The condition is used once. A
subcarrier that recommits after an error or a lost clock resumes at its next
frame boundary and never waits for the start value again.

.. code-block:: c

   int tineola_arm(tineola_context *context);

``tineola_arm`` arms by hand. It clears ``CONTROL.auto_start`` and writes
``START.arm`` with the start value of the configuration, which arms every
subcarrier that has not started since the core left reset. A later core
reset then arms nothing until you call it again.

``tineola_wait_committed`` polls ``SC_STATUS`` until every masked subcarrier
is committed. It notes the ``TICK_COUNT`` of each new commit, which the
check word comparison needs.

``driver_bringup`` starts the image and watches the commit through the
driver, and ``basic`` reads ``SC_STATUS`` and ``LANE_STATUS`` after a cold
start. ``start_value`` starts every subcarrier at a multiframe count a few
frames after its commit. ``START.arm`` and ``CONTROL.auto_start`` are run
only by the unit testbench of the host interface, not by a case of the top
level.

Interrupt
~~~~~~~~~

``irq_n`` is low while ``CONTROL.irq_enable`` is set and any sticky bit of
``LANE_STATUS`` is set in any lane. A sticky bit is cleared by writing 1 to
it, and a new event in the same cycle wins over the clear.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Sticky bit
     - Bit
     - Set when
   * - ``overflow``
     - 16
     - An overflow was charged to the lane
   * - ``mismatch``
     - 17
     - A mismatch was charged to the lane
   * - ``lock_lost``
     - 18
     - The lane's report went from locked to not locked, by a loss of lock,
       a link reset, a lost clock, a lane reset or a ``FRAME_LENGTH`` change
   * - ``slip``
     - 19
     - The lane slipped by one symbol

.. code-block:: c

   int tineola_service_interrupt(tineola_context *context, tineola_events *events);

``tineola_service_interrupt`` reads ``LANE_STATUS`` of every lane, collects
the sticky bits into lane masks of ``tineola_events`` and writes them back
to clear them. It then reads ``SC_STATUS`` of every subcarrier and reports
a clock outside its window and a link domain in reset as subcarrier masks.
``irq_n`` rises one core cycle after the last bit clears. Pass the events to
``tineola_recover`` (see Recovery).

``driver_bringup`` services the interrupt through the driver. ``reset_link``
drives ``irq_n`` low through ``lock_lost``, masks and unmasks it with
``CONTROL.irq_enable`` and clears it lane by lane. ``host_pins`` also sets,
masks and clears it, ``reset_core`` shows that it stays low across core
resets until the sticky bit is cleared, and ``reset_pin`` checks that the pin
reset raises it.

Per-link gating and the disable mask
------------------------------------

Each lane has its own control register, with which you leave the lane out
of alignment, gate what it writes into its skew buffer or hold its tracker.

.. list-table:: ``LANE_CONTROL``, one register per lane
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bit
     - Effect
   * - ``disable``
     - 0
     - The lane is left out of alignment and its slot carries erasures
   * - ``dv_gate``
     - 1
     - The lane writes filler words while its lane reset is set
   * - ``err_gate``
     - 2
     - After an overflow or mismatch charged to the lane, the lane writes
       filler words until its tracker accepts its next sync word
   * - ``lane_reset``
     - 3
     - The lane's tracker is held

.. code-block:: c

   int tineola_set_lane_control(tineola_context *context, unsigned lane,
                                uint8_t disable, uint8_t dv_gate, uint8_t err_gate);
   int tineola_set_disable_mask(tineola_context *context, uint16_t disable_mask);

The driver keeps the value of every ``LANE_CONTROL`` in the context, because
the training and the recovery write the register too. Change the register
only through these functions. ``lane_reset`` is never kept set: the driver
pulses it when a reading or a placement restarts a lane's acquisition.

Every change of the enabled lanes squelches the subcarrier, which then
recommits with the new mask. The enabled lanes must report distinct IDs,
and the slots that no enabled lane claims carry erasures. A commit in
progress when you write ``disable`` completes with the old mask, and the
change then squelches and recommits the subcarrier.

A gated lane's write address keeps advancing, so the gate never moves its
markers against the other lanes. The error gate is released by the lane's
own next accepted sync word. The sticky ``overflow`` or ``mismatch`` bit
stays set for you to read, and no status of one lane clears another lane's
buffer, tracker, counters or pointers.

A lane reset of an enabled lane squelches its subcarrier at once with no
lane charged, and the subcarrier recommits from reports that the lane raises
after the release. The lane's delay is not touched.

``driver_recovery`` sets and clears the disable mask through the driver.
``disable`` disables lanes 5 and 6 in traffic. ``error_gate`` and
``gate_pause`` set ``err_gate`` on lanes that slip twice or stay dead.
``lane_reset`` and ``reset_lane`` hold lanes in their lane reset, one with
``dv_gate`` set and one disabled. The filler words of ``dv_gate`` never
reach the bus, because a lane in reset that is enabled squelches its
subcarrier, so no case sees them.

Mode change
-----------

.. code-block:: c

   int tineola_change_mode(tineola_context *context, uint16_t frame_length,
                           uint32_t timeout_us);

``tineola_change_mode`` writes ``QUALIFY_TIME`` for the new mode (400 for
4,096 symbols, 750 for 6,144, unchanged for a test length) and then
``FRAME_LENGTH``. ``THRESHOLDS`` stays as it is. After 2 us, by which time
the restart's losses of lock are latched, it writes ``lock_lost`` of every
lane to clear them, and then waits for every subcarrier to commit. The
clear takes 16 SPI writes (about 77 us at 10 MHz) out of ``timeout_us``, and
a lane that loses lock after it keeps its ``lock_lost``.

A ``FRAME_LENGTH`` write that changes the value restarts every tracker within
400 ns. Every committed subcarrier squelches at once, its frame in progress
ends with ``out_eof`` and ``out_err``, and every locked lane gets
``lock_lost``. Each subcarrier sends its first frame of the new length within
the relock budget from the write. A subcarrier whose clock is lost, or whose
link domain is held, takes the new length when it returns and relocks within
the relock budget from its return, so the function returns
``TINEOLA_TIMEOUT`` for it.

When the line changes its length before you write the register, every lane
loses lock, mostly within ``loss_frames`` frames of the switch
(specification, Line in the other length), and every frame after the switch
carries ``out_err``. No lane locks again until you write the matching
length. Lost lock on every lane while every ``clock_good`` is set is
therefore a sign of a far end in the other mode.

``driver_recovery`` changes the mode through the driver. ``mode_down`` and
``mode_up`` change the mode in traffic, and ``ber_mode_down`` and
``ber_mode_up`` do so at a bit error ratio of 3e-2 with ``QUALIFY_TIME``
written first. ``mode_in_reset`` writes the length while one subcarrier has
no clock and another is held in link reset. ``other_length_down``,
``other_length_up``, ``ber_other_down`` and ``ber_other_up`` run a line in
the other length.

Tick and check word comparison
------------------------------

A tick closes an interval on every lane. The core makes one every
``TICK_PERIOD`` core cycles, or at each rising edge of ``tick_in`` when
``CONTROL.tick_pin`` is set. A period below 16,384 core cycles acts as 16,384,
and an edge that comes sooner after the last tick is ignored. ``TICK_COUNT``
counts the ticks in 8 bits and labels each interval.

Each lane has a 4-bit input check word over its payload as received and an
output check word over its payload as it leaves on the bus. In error-free
operation the two words of one interval are equal.

.. list-table:: ``IN_CHECK`` and ``OUT_CHECK``, one register each per lane
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``crc``
     - 3:0
     - Latest check word
   * - ``sequence``
     - 15:8
     - Tick count that labels the word
   * - ``valid``
     - 16
     - A word has arrived since the pin reset

.. code-block:: c

   int tineola_compare_check_words(tineola_context *context, uint16_t lane_mask,
                                   uint32_t intervals, uint32_t timeout_us,
                                   tineola_check *check);

``tineola_compare_check_words`` collects ``intervals`` pairs on every masked
lane, polling once every quarter frame.

1. Read ``SC_STATUS`` of the lanes' subcarriers. A subcarrier that has
   committed since the last look gets the ``TICK_COUNT`` of that moment.
2. Read ``IN_CHECK`` and ``OUT_CHECK`` of each lane of a committed
   subcarrier. A pair is two words with ``valid`` set and the same
   ``sequence``, not counted before. The output word of an interval arrives
   after its input word and before the next tick.
3. Skip every pair up to the commit's ``TICK_COUNT`` plus one, because its
   intervals began at different points on the two sides.
4. Count the pair and compare ``crc``. A difference means that the lane's
   payload changed between the input and the bus in that interval.

It returns ``TINEOLA_FAILED`` when a pair differed and ``TINEOLA_TIMEOUT``
when a lane did not give all its pairs in time. A lane out of lock closes no
interval, and a tick flag lost at a squelch merges two output intervals, so a
sequence number can be missing. Pairing resumes with the next complete
interval.

``driver_bringup`` compares the check words through the driver. ``ticks``
compares pairs on every lane at the shortest tick period with 600 symbols of
skew, and ``tick_squelch`` does so across a squelch longer than a tick
period. ``host_pins`` and ``reset_pin`` drive ``tick_in``.

Counters
--------

Each lane has eleven 32-bit counters, which count from the pin reset and
wrap. The values that you read are latched on every tick, so each read
covers the run up to the latest tick. Counter ``k`` of a lane is at
``tineola_reg_counter(lane, k)``, with ``k`` from ``enum tineola_counter``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - ``k``
     - Name
     - Counts
   * - 0
     - ``TINEOLA_COUNTER_FRAMES``
     - Frames in lock
   * - 1
     - ``TINEOLA_COUNTER_SYNC_ERRORS``
     - Sync word errors at the marker position
   * - 2
     - ``TINEOLA_COUNTER_MISSES``
     - Misses
   * - 3
     - ``TINEOLA_COUNTER_EARLY_SLIPS``
     - Early slips
   * - 4
     - ``TINEOLA_COUNTER_LATE_SLIPS``
     - Late slips
   * - 5
     - ``TINEOLA_COUNTER_LOSSES``
     - Losses of lock
   * - 6
     - ``TINEOLA_COUNTER_COMMITS``
     - Commits of the lane's subcarrier
   * - 7
     - ``TINEOLA_COUNTER_OVERFLOWS``
     - Overflows charged to the lane
   * - 8
     - ``TINEOLA_COUNTER_MISMATCHES``
     - Mismatches charged to the lane
   * - 9
     - ``TINEOLA_COUNTER_CLOCK_LOSSES``
     - Clock losses of the lane's subcarrier
   * - 10
     - ``TINEOLA_COUNTER_PAYLOAD_SYMBOLS``
     - Payload symbols sent in the lane's slot

.. code-block:: c

   int tineola_read_counters(tineola_context *context, uint16_t lane_mask,
                             tineola_counters *counters);

A read that meets a latch returns the old or the new value whole, never a
mix. ``tineola_read_counters`` therefore reads each masked lane as one set
from one tick interval. It reads ``TICK_COUNT``, the lane's ``IN_CHECK``
and ``OUT_CHECK``, its eleven counters, both check words again and
``TICK_COUNT`` again, 17 transfers in all. The set holds when the tick count
is unchanged and each check word kept its ``sequence`` and ``valid`` (or
took the current tick count as its label, because a word is latched up to
3,000 core cycles after the tick that latched the counters). Otherwise the
driver reads the lane again. When the set took under two thirds of a tick
period it starts at once, because the new set then holds unless the change
fell early in the last one. Otherwise, and after a second change, it first
polls ``TICK_COUNT`` until it steps, for at most two periods of
``TICK_PERIOD``. A lane is read at most four times before the call returns
``TINEOLA_TIMEOUT``.

.. list-table:: ``tineola_counters``
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``tick``
     - Tick count of each lane's interval
   * - ``repeated``
     - Lane reads made again after a label changed during them
   * - ``value``
     - The eleven counters of each lane
   * - ``in_check``, ``out_check``
     - Raw ``IN_CHECK`` and ``OUT_CHECK`` of each lane from the end of its
       set. Compare a pair only when both carry the same ``sequence``

Lanes outside the mask are left zero, and different lanes may come from
different intervals. The shortest tick period that the specification allows
is 16,384 core cycles (126 us). A retry starts within one poll of a tick, so
the call finishes for all 16 lanes whenever one lane's 17 transfers and one
``TICK_COUNT`` poll fit in a tick period. At 10 MHz SCLK that is about
88 us of 126. With ``CONTROL.tick_pin`` set, your pin must tick at least
once every ``TICK_PERIOD``, or a retry times out. The change of a counter
over an interval is the difference of two readings modulo 2^32.

The sync word error ratio of a lane is counter 1 divided by 32 times
counter 0 over the same interval. It tracks the line's pre-FEC bit error
ratio, because the sync word carries hard decisions.

``driver_bringup`` reads the counters of two lanes through the driver, and
``driver_counters`` reads all 16 lanes at the shortest tick period and
judges each lane's tick label and check words. The full-length
runs of ``make full-length`` read the frame, sync word error, miss, slip,
loss, commit, overflow and mismatch counters of every lane after the run and
check them (:doc:`verification`, Full-length runs).

Snapshot capture and read-out
-----------------------------

A snapshot records 4,096 raw words of every lane, as the gearing delivered
them and before rotation, into a memory per lane. The four lanes of a
subcarrier start on the same link cycle, and the subcarriers are not aligned
with each other.

.. code-block:: c

   int tineola_snapshot_capture(tineola_context *context, uint32_t timeout_us,
                                uint8_t *done_mask);
   int tineola_snapshot_read(tineola_context *context, unsigned lane,
                             uint8_t raw[TINEOLA_SNAPSHOT_RAW_WORDS]);

``tineola_snapshot_capture`` notes the subcarriers whose ``SC_STATUS`` shows
``clock_good`` and ``link_ready``, writes ``SNAPSHOT.start``, which clears
every ``SNAPSHOT.done`` bit and restarts a capture in progress, and polls
``SNAPSHOT.done`` until those subcarriers are done. A capture takes 4,096
link cycles, under one frame, so a timeout of two frames is enough. A
subcarrier whose link domain was in reset when the start arrived captures
nothing and leaves its bit clear, and ``done_mask`` shows it.

``tineola_snapshot_read`` reads the 512 words of ``SNAPSHOT_DATA`` of one
lane, each holding 8 raw words with the oldest in bits 3:0, and unpacks them
in order. It returns ``TINEOLA_FAILED`` without reading when the lane's
subcarrier is not done.

``driver_bringup`` reads a snapshot through the driver. ``snapshot`` takes
one snapshot with every clock running and one while subcarrier 3 is stopped.
``host_pins`` reads all 512 words of every lane, and ``reset_link`` starts a
capture while a link domain is held in reset.

Recovery
--------

The image recovers from a lost clock, a dead lane and a slip by itself, and
the interrupt tells you that it happened. You need to act only when a fault
lasts.

.. code-block:: c

   int tineola_recover(tineola_context *context, const tineola_events *events,
                       uint32_t timeout_us, tineola_recovery *recovery);

Pass the events of ``tineola_service_interrupt``. ``tineola_recover`` waits
for the lost clocks and then gives each lane that lost lock the relock
budget, decides on the dead lanes, and waits for the subcarriers to commit
again, all within ``timeout_us``. Give it at least the relock budget and a
frame more.

.. list-table:: ``tineola_recovery``
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``relocked``
     - Subcarriers committed again
   * - ``clock_missing``
     - Subcarriers whose clock or link domain did not come back in time
   * - ``disabled``
     - Lanes disabled as dead
   * - ``enabled``
     - Lanes that the driver had disabled and that locked again
   * - ``slipped``
     - Lanes that slipped, reported only

It returns ``TINEOLA_TIMEOUT`` when a clock is missing or a subcarrier did
not commit again. When the limit passes before the driver has decided on
the dead lanes, it writes nothing and reports the missing clocks in
``clock_missing``. Call it again for a clock that stays away, so that the
dead lanes of the other subcarriers are handled.

Lost clock
~~~~~~~~~~

A forwarded clock outside its window holds its subcarrier's link domain in
reset and squelches that subcarrier. ``SC_STATUS.clock_good`` and
``link_ready`` clear, every locked lane of the subcarrier gets ``lock_lost``,
and the clock loss counter of its lanes steps. When the clock has been good
for ``QUALIFY_TIME``, the link domain leaves reset, takes the current
configuration, walks each delay back to its target and searches again. The
subcarrier sends payload again within the relock budget, without waiting for
the start value. The other subcarriers are not touched.

Nothing needs to be written. A register written while the clock is lost
applies when it returns. The driver waits for ``clock_good``, ``link_ready``
and ``committed``, and reports a clock that stays away in
``clock_missing``. Check the front end then.

``driver_recovery`` removes a clock and recovers through the driver.
``clock_loss`` removes a clock and returns it in the frame after the start
value, ``ber_traffic_long`` and ``ber_traffic_short`` do so at a bit error
ratio of 3e-2, and ``walk_reset`` checks the delay walk after the return.

Dead lane
~~~~~~~~~

A lane whose clock still runs but whose data stops loses lock after
``loss_frames`` missed sync words. Its subcarrier squelches, and the lane
shows ``lock_lost`` and its loss counter steps. The other lanes stay
locked, and the subcarrier relocks within the relock budget.

A lane that stays dead keeps its whole subcarrier squelched. When a lane
stays unlocked past the relock budget while its subcarrier has its clock,
the driver sets its ``LANE_CONTROL.disable``, so the subcarrier recommits
with erasures in that lane's slot. A lane that the driver disabled and that
locks again (``SC_STATUS.locked``) is enabled at the next call, which
squelches and recommits the subcarrier once more. Lanes that you disabled
yourself are left alone.

``driver_dead_slip`` disables a dead lane once its relock budget has run
out and enables it again through the driver after it locks again.
``dead_lane`` runs a dead lane with its clock running, ``error_gate``
a gated lane dead for 7 frames, and ``disable`` the recommit with erasures.

Slip
~~~~

A one-symbol slip of a lane is corrected in the overhead, so no other lane
loses or repeats a payload symbol. The damaged frame leaves with
``out_err``, the lane shows ``slip`` and its early or late slip counter
steps. The driver reports the lane in ``slipped`` and writes nothing. A slip
that the alignment cannot take is a mismatch, which squelches and recommits
the subcarrier and is charged to the lane.

``driver_dead_slip`` reports a slip through the driver. ``slips`` runs drops
and repeats in lock with ``out_err`` on the damaged frames only, and
``error_gate`` a double slip that gives a mismatch.

Resets from the host
~~~~~~~~~~~~~~~~~~~~

A core reset (``CONTROL.core_reset``) restarts alignment, reading and the
SPI slave and keeps the configuration, the counters, the sticky bits and
the trackers' lock. Every subcarrier sends again within 2 frames, and
``CORE_STATUS.reset_seen`` is set. A pin reset returns every configuration
register to its reset value, so you must call ``tineola_power_up`` again,
with the trained delay targets. ``reset_core`` and ``reset_pin`` run these
resets, and ``walk_core_reset`` checks the delay status after a core reset.
