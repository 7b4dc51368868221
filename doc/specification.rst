Tineola receive deskew and deframing
====================================

The image receives four subcarriers from the front-end board. Each subcarrier
arrives as four LVDS data lanes and one forwarded 250 MHz DDR clock, and each
lane carries one tributary (XI, XQ, YI or YQ) as 4-bit soft values at 125 MBd.
For every lane the image finds the symbol boundary, the frame position, the
polarity and the tributary ID. It writes the lane into its own skew buffer,
reads the four buffers of a subcarrier with committed pointers so that one read
returns the same symbol time from all four tributaries, puts the tributaries in
slot order, drops the frame overhead and sends the payload of all four
subcarriers on one 64-bit bus at 140 MHz.

A subcarrier is the unit of isolation. Its capture logic, trackers, skew
buffers, arbiter, crossbar, deframer and output FIFO share nothing with another
subcarrier except the core clock, the register file and the output scheduler.
A link is one lane with its tributary, and every per-link control or status is
per lane. Lane ``4*s + k`` is data lane ``k`` (0 to 3) of subcarrier ``s``.

Ports, the register map and the bus timing are given in :doc:`interface`. The
clocks and resets are given in :doc:`clocks_resets` and the pins in
:doc:`pins`.

Frame format
------------

Every tributary carries a frame of ``L`` symbols. ``L`` is set by the
``FRAME_LENGTH`` register. The product values are 6,144 and 4,096 (see Frame
length modes). Other lengths exist for tests only, so that the logic under
test is the logic that ships. The first 48 symbols are overhead and the rest
is payload.

.. list-table::
   :header-rows: 1

   * - Symbols
     - Field
     - Content of the hard decisions
   * - 0 to 31
     - Sync word
     - ``0xBD477658``, most significant bit in symbol 0
   * - 32 to 39
     - Tributary ID
     - One of the four ID codewords below, most significant bit first
   * - 40 to 47
     - Multiframe count
     - 4-bit count in an extended Hamming codeword, one more in every frame
   * - 48 to ``L``-1
     - Payload
     - Scrambled data, ``L`` - 48 symbols

The requirements fix the frame length and the 48 overhead symbols but leave the
sync pattern, the ID coding and the multiframe counter width open. The values
in this section are therefore assumed figures. The sync word was chosen for its
aperiodic autocorrelation: at every shift from 1 to 31 symbols, in either
polarity, it differs from itself in at least 14 symbols on average when the
uncovered symbols are random.

The multiframe count ``m`` (``m3`` to ``m0``) is sent as the codeword
``m3 m2 m1 m0 q2 q1 q0 q``, first bit in symbol 40, with ``q2 = m3 ^ m2 ^ m1``,
``q1 = m3 ^ m2 ^ m0``, ``q0 = m3 ^ m1 ^ m0`` and ``q`` the parity of the other
seven bits. The 16 codewords are at least 4 apart. A received field decodes to
the count whose codeword is within distance 1 of it, and to no count when none
is that close. An unprotected 8-bit count arrives intact in only 78% of frames
at a bit error ratio of 3e-2, which made the lock test fail in about 39% of
attempts and missed the specification's lock time. The coded count decodes in
97.8% of frames and is wrong in about 0.13%.

.. list-table::
   :header-rows: 1

   * - Tributary
     - ID
     - Codeword
   * - XI
     - 0
     - ``0x00``
   * - XQ
     - 1
     - ``0xF8``
   * - YI
     - 2
     - ``0x1F``
   * - YQ
     - 3
     - ``0xE7``

The codewords are at least 5 apart in Hamming distance. A received ID field
decodes to the codeword within distance 2 of it, and to no ID when none is that
close.

A soft value is 4 bits in sign and magnitude. Bit 3 is the sign and the hard
decision, and bits 2 to 0 are the magnitude, so an inverted tributary differs
only in bit 3 and an erasure is ``0000``. This format is an assumed figure of
the front end. On the wire, bit 3 of a symbol is sent first.

Lane capture
------------

Each data lane enters an IDDRX2F clocked by its subcarrier's edge clock
(250 MHz) and divided clock ``link_clk`` (125 MHz). The gearing gives one 4-bit
word per ``link_clk`` cycle, ``Q0`` being the earliest bit. The word boundary
set by the gearing start-up is arbitrary, so a symbol may begin at any of the
four bits. For rotation ``r`` (0 to 3) the symbol of cycle ``t`` is taken from
the 8 bits ``Q0..Q3`` of cycle ``t-1`` followed by ``Q0..Q3`` of cycle ``t``,
at bits ``r`` to ``r+3``, the first of them being the sign. The tracker works
on all four rotations at once and fixes one at lock. The snapshot records the
raw word, before rotation.

Input delay
-----------

Each data lane passes a DELAYF between its input buffer and its IDDRX2F. The
delay element is loaded with ``DEL_MODE`` ECLK_CENTERED, which balances the
clock's injection delay through ECLKSYNCB and the edge clock tree, so after
configuration, a pin reset or a link reset the lane is captured as the
centred receiver of the I/O budget (:doc:`io_timing`). The load value is
11 taps of a counter of 0 to 127, so a lane can be trimmed from -11 to +116
taps. The tap step, the pulse rules of the control pins and the behaviour of
``CFLAG`` are assumed figures (see Assumed figures).

You trim a lane by writing a signed number of taps from the load value into
``DELAY_TRIM.target``. The target travels to the lane's link domain with the
rest of the configuration set, and the lane's sequencer walks the delay to
it one tap at a time. ``DELAY_TRIM.offset`` gives the taps applied,
``busy`` is set while a walk is pending or running, and ``cflag`` is set when
a walk stopped at the end of the range.

``busy`` is set in the core's copy of the status from the cycle after the
write of the target, so no read after the write shows ``busy`` clear with an
offset other than the target, or the end of the range with ``cflag`` set. It stays
set until the link side returns its status for a configuration set sent
after the write, and from then on the copy shows the link side's status.
While ``busy`` is clear, ``offset`` is therefore the last target written, or
the end of the range with ``cflag`` set.

Sequencer
~~~~~~~~~

The sequencer of a lane runs in its subcarrier's ``link_clk``. ``LOADN``,
``MOVE`` and ``DIRECTION`` come straight from flip-flops, and ``CFLAG`` passes
two flip-flops before it is used.

.. list-table::
   :header-rows: 1

   * - Step
     - ``link_clk`` cycles
   * - ``DIRECTION`` set before ``MOVE`` rises, at the first move of a walk
       and at every change of direction
     - 2
   * - ``MOVE`` high
     - 1
   * - ``CFLAG`` read from the second flip-flop after ``MOVE`` falls
     - 3
   * - One move in the same direction as the last
     - 4
   * - One move that changes the direction
     - 6
   * - Walk of ``n`` moves (``n`` at least 1), from the cycle in which the
       configuration set arrives to the end of the walk (``busy`` clear)
     - 4n + 4
   * - The same, to the lane's tracker start after a link reset
     - 4n + 6, or 4 with no move

A move is counted when ``MOVE`` falls. When ``CFLAG`` is set after a move, the
walk stops there, ``offset`` keeps the last applied value and ``cflag`` is
set. A later target that moves away from that end walks again and clears
``cflag``. A target written in the middle of a walk redirects it after the
move in progress, with ``DIRECTION`` settled again first, so the walk ends
at the last target written.

Resets and moves in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the delay
   * - Pin reset
     - Every ``DELAY_TRIM.target`` returns to 0, and every delay is loaded.
   * - Link reset (``CONTROL.link_reset``, a lost clock, the pin reset)
     - ``LOADN`` loads the delay while the link domain is in reset. After
       release the sequencer takes the configuration set and walks to the
       target before the lane's tracker starts, so the applied delay never
       depends on where a reset cut a walk.
   * - Lane reset, disable bit
     - None. The delay and its walk go on.
   * - Core reset
     - None in the link domain. The core copy of the status reads
       ``busy`` and offset 0 until the link side's next offer arrives, and
       ``busy`` until the link side returns the status of a configuration
       set sent after the release, a few tens of cycles later.
   * - New target in traffic
     - The walk starts at once. The tracker is not held.

Every configuration set that the core sends carries a 3-bit number. The
link side keeps the number of the last set it took and offers it with the
status of its four lanes three ``link_clk`` cycles after the set arrives,
when the status of every lane first reflects that set. The offer goes through
a request and acknowledge crossing in every cycle out of reset, and the core
copy loads each arrival. A target write, or a core reset, holds ``busy`` in
the copy and makes the core send a set even when nothing in it changed. The
hold ends when an arrival carries the number of that set. The number keeps
its power-on count through every reset, so a number offered before a reset
is never taken for a later set. While the subcarrier's link domain is in
reset ``busy`` reads 1. A core reset in the middle of a walk therefore cannot
leave a stale status, and an access in the first cycle after the reset ends
reads ``busy`` or the current status.

Inside the data eye a move changes no data, but the frame in which it falls
leaves with ``out_err``. A move whose sample point crosses a bit transition
shifts the lane's bit stream by one bit, and the lane is taken in another
rotation under the rules of Frame tracking. The tracker misses its sync word
at the old rotation, and it may either lose lock and search again or, as in
the case ``trim_traffic``, find the new rotation while it is still locked. The
frames that the shift damages leave with ``out_err``, and a loss of lock
squelches the subcarrier. Every frame in which a lane's delay moved ends on a
marker with the move flag (see Skew buffer write), so it leaves with
``out_err`` whatever the path of the walk, also when the walk crosses a
transition and back between two sync words (case ``walk_return``). A move
within the 32 cycles before a marker flags the frame after it as well. Only
the lane's own subcarrier is affected, and it sends clean frames again within
8 frames (3.11 frames after the move in ``trim_traffic``). You should
therefore trim in bring-up or in a maintenance window. The programming guide
(:doc:`programming_guide`) gives the training procedure that finds each lane's
eye.

After a link reset the sequencer walks only on a configuration set that the
core sent after it saw the link domain out of reset, because a set sent
during the reset can wait in the crossing and carry old targets. The walk
after a link reset is at most 116 moves up (``CFLAG`` stops it at the top of
the range) or 11 down, so the tracker starts at most 470 ``link_clk`` cycles
(3.76 us) after that set arrives. The walk is part of the start-up in the
relock budget.

Eye training
~~~~~~~~~~~~

The host finds each lane's eye with the training of the host driver
(:doc:`programming_guide`), which steps the trim across the range and reads at
every tap whether the lane can take and hold lock. The sign bits that carry
the sync word, ID and count are taken by one ECLK edge, so a reading sees
only that edge. Each crossing of a bit transition moves the sign to the
other edge and changes the parity of the lane's rotation, so the readings
give every crossing in range, as a run of closed taps or as a change of
parity between two open taps.

A reading describes only the tap at which it is taken. It starts when
``busy`` is clear and ``offset`` equals the target, restarts the lane's
acquisition with a lane reset, and takes lock within the loss threshold plus
8 frames and its hold over the loss threshold plus one frame. It is void, and
is taken again, when ``offset`` differs from the target at its end, when
``CORE_STATUS.reset_seen`` shows a core reset inside it, when
``CORE_STATUS.length_writes`` differs between its start and its end, or when a
lost clock or a link reset fell inside it. The count shows a write of
``FRAME_LENGTH`` that a later write restored, which a compare of the value
misses although both writes restart the trackers.

Every lane is placed by one of three rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Applies to
     - Target
   * - Bounded run
     - A lane with an open run between two crossings that were read inside
       the range, the lower one whole
     - The centre of the widest such run, with the zones of both edges
       placed as the release 4.0 procedure places them
   * - One zone
     - A lane with a crossing in range but no bounded run, and an open run of
       at least half a bit on the side where it is placed
     - Half a bit from the middle of the zone, on the side that the range
       holds
   * - Not trained
     - A lane with no crossing or no open run of half a bit, such as a dead
       lane that reads closed at every tap
     - 0, the load value

A crossing cut by the low end of the range bounds no run, as the one-zone
rule uses no such crossing either. A run with a crossing read at one end
only is not bounded, even where a zone
placed one bit from that crossing lies inside the range. Such an end carries
the spread of the step over the bit, as a one-zone placement does, so the
lane is placed by the one-zone rule and budgeted as one. Inside a bounded
run, the zone of the edge that does not carry the sign is read at a closed
crossing. At a crossing of no width it is placed, one bit from a
neighbouring closed crossing or at the widest assumed zone, and the driver
reports such a lane as bounded with a placed end. The I/O budget gives a
margin for each of the cases (:doc:`io_timing`).

The bit is 80 taps at the nominal step, or the measured spacing of two zones
of one edge where any lane of the device shows them in range, and that
measured figure is then used for every lane. The duty-cycle offset of a
subcarrier's forwarded clock and its sign are measured on a lane of the
subcarrier that shows both crossings, and the subcarrier's one-zone lanes are
placed with it. A subcarrier on which no lane shows both is charged the whole
assumed offset in the I/O budget (:doc:`io_timing`), which gives the margin
of each rule apart.

Frame tracking
--------------

Correlation
~~~~~~~~~~~

Each lane has a position counter in its link domain that runs from 0 to
``L``-1 and wraps. For every rotation the tracker keeps the last 48 hard
decisions. On every cycle it counts the errors ``e`` between the oldest 32 of
them and the sync word, and decodes the newest 16 as ID field and multiframe
count. The position of a hypothesis is therefore the position counter value
at the last overhead symbol (symbol 47) of its frame.

A rotation hits with normal polarity when ``e`` is at most the sync error
threshold ``T``, and with inverted polarity when ``e`` is at least ``32 - T``.
The ID field and count of an inverted hit are read with their bits inverted.

Metric RAM
~~~~~~~~~~

The metric RAM holds one 16-bit word per frame position, 6,144 words in six
1024 x 18 EBRs, with the two spare bits of each word unused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4r+3
     - Polarity of the last hit of rotation ``r`` (1 = inverted)
   * - 4r+2 : 4r
     - Hit count of rotation ``r``, saturating at 7

An epoch of the tracker runs from one restart to the next. The tracker
restarts when the link reset or its lane reset is released and when the frame
length changes. Every position is read once in each pass of the position
counter, before it is written, so a word read in the first pass after a
restart always comes from an earlier epoch. Every word read in that pass
therefore counts as zero. A lane that restarts needs no clearing sweep, the
contents of the EBRs at power-up do not matter, and no number of restarts
within a frame lets an old count take part in the search.

The RAM is read, updated and written back in a pipeline of ``D`` = 6 clock
edges. The read address is the next value of the position counter, so the
EBR takes the address on the same edge as the counter. Every bank uses the
EBR output register and one slice register before the bank multiplexer, and
the count is stepped and compared with the thresholds a stage before the
hits are applied.

.. list-table::
   :header-rows: 1

   * - Edge after the read address
     - Register loaded
   * - 1
     - EBR address register, position counter
   * - 2
     - EBR output register
   * - 3
     - Slice register of the bank
   * - 4
     - Bank multiplexer, the word is at the tracker
   * - 5
     - Stepped count, zero flag and threshold tests for every rotation
   * - 6
     - Updated word written into the EBR

A position is read again ``L`` edges after its read. The EBRs run in
``NORMAL`` write mode, so a read on the edge of a write to the same address
returns the old word. The pipeline therefore has no read-after-write hazard
while ``L > D``, that is for ``L`` of 7 or more. The frame length register
accepts no ``L`` below 512, far above this bound. Two testbench assertions
check the RAM: no address is read while a write to it is pending, and no word
written in an earlier epoch is counted. The link unit test runs frames of 6
and 7 symbols to show that the bound is exact: the first trips the assertion
and the second passes.

For every rotation the update is

* hit with the same polarity as the stored one and a count above zero: the
  count steps by one,
* any other hit: the count becomes 1 and the polarity is stored,
* no hit: the count becomes 0.

Search and lock
~~~~~~~~~~~~~~~

A hypothesis is a position, a rotation and a polarity. In search the tracker
holds at most one candidate, with the ID and multiframe count decoded with it.

A field decodes when both the ID and the multiframe count decode.

1. When no candidate is held and an updated count is at least
   ``max(N - 1, 1)``, where ``N`` is the lock hit threshold, and the fields
   decode, that hypothesis becomes the candidate. When several rotations
   qualify on one cycle, the lowest rotation is taken.
2. When the candidate's position comes round again with a hit in its rotation
   and polarity, decoding fields, a count of at least ``N``, the same ID as
   stored and a multiframe count one above the stored one (modulo 16), the
   lane locks.
3. When the candidate's position comes round with a hit and decoding fields
   but the lock test fails, the stored ID and count are replaced and the
   candidate stays.
4. When the candidate's position comes round with a hit but fields that do not
   decode, the candidate stays and its stored count steps by one.
5. When the candidate's position comes round without a hit in its rotation and
   polarity, the candidate is dropped.

On one cycle the lock test comes before the candidate rules, and a candidate
visited on a cycle is not replaced on that cycle. The 48-symbol history
restarts at zero with every new epoch.

At lock, the rotation, polarity and ID are fixed, the multiframe count is
taken from the locking frame and steps by one per frame from then on, and the
expected position is the hypothesis position.

Lock checks
~~~~~~~~~~~

In lock the tracker checks the expected position ``p`` and its two neighbours
in the locked rotation and polarity. The decision is taken one cycle after
``p``.

.. list-table::
   :header-rows: 1

   * - Hits at p-1, p, p+1
     - Decision
     - Marker position
   * - any, hit, any
     - Hit
     - ``p``
   * - hit, miss, miss
     - Early slip, the expected position moves to ``p-1``
     - ``p-1``
   * - miss, miss, hit
     - Late slip, the expected position moves to ``p+1``
     - ``p+1``
   * - other
     - Miss
     - ``p``, flagged as written on a miss

A window whose multiframe count decodes to a count other than the successor
is no hit in these checks, where the successor is the count of the last
decision plus one, modulo 16. A count field that does not decode leaves the
window's hit as it is. A sync word that matches with a wrong count therefore
gives a miss (or a slip to a neighbour whose count is right), and the miss
counts towards the loss threshold. This successor rule lets a lane that is
locked on a line running the other frame length lose lock (see Frame length
modes). At a bit error ratio of 3e-2 the count of a true sync word decodes
wrong in about 0.13% of frames, which the locked-run statistics include.

The ID field at the marker position is compared with the locked codeword. It
disagrees when the received field is more than 2 from the locked codeword. A
miss or a disagreement does not change the lock. ``M`` consecutive misses, or
``M`` consecutive frames with a disagreeing ID, are loss of lock, where ``M``
is the loss threshold. The lane then returns to search with its metrics as
they are. The decision that ends the lock writes no marker, and the report
sent in its place has ``locked`` clear.

The metrics go on being updated in lock, and the candidate rules above go on
running for every hypothesis except the locked one. When the last decision at
the expected position was a miss and a candidate passes the lock test of
step 2, the tracker leaves lock and locks to the new hypothesis at once. A
candidate that passes the lock test in a frame whose decision was a hit or a
slip stays a candidate with its ID and count replaced. The marker of the new
lock carries its ID and polarity, so a relock in lock to another ID or
polarity squelches the subcarrier at that marker (see Squelch and
recommit) and the subcarrier recommits with the new lane map.
A lane that drops out briefly and returns a few symbols away therefore relocks
in ``N`` frames rather than ``M + N``.

Thresholds
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Threshold
     - Register field
     - Default
     - Range
   * - Sync errors ``T``
     - ``THRESHOLDS.sync_errors``
     - 5
     - 0 to 15
   * - Lock hits ``N``
     - ``THRESHOLDS.lock_hits``
     - 3
     - 1 to 7
   * - Loss frames ``M``
     - ``THRESHOLDS.loss_frames``
     - 5
     - 1 to 15

At a bit error ratio of 3e-2 a sync word has more than 5 errors with
probability 3.4e-4, and a random 32-symbol window has at most 5 errors, in
one polarity, with probability 5.7e-5. The model's measured figures and the
false-lock bound are recorded with the acquisition statistics in ``runs/``.

Skew buffer write
-----------------

The four lanes of a subcarrier share one write address counter, which
advances on every ``link_clk`` cycle while the link domain is out of reset.
Every lane writes one 9-bit word per cycle at that address.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
   * - 3:0
     - Symbol in the locked rotation, as received. In a marker word, the
       locked ID in bits 1:0, the locked polarity in bit 2 and the move flag
       in bit 3
   * - 4
     - Frame marker, on the last overhead symbol
   * - 5
     - Marker written on a miss
   * - 6
     - Marker written with a disagreeing ID
   * - 7
     - Tick marker
   * - 8
     - Lane in lock

The symbol stream is delayed so that the marker lands on the last overhead
symbol of the frame whose decision it carries. Before lock no marker is
written, and the symbol is taken in rotation 0. The last overhead symbol is
never payload, so a marker word carries the ID and polarity of the lock it
was written in, and the move flag, in place of the symbol.

The tracker marks every move of the lane's delay two ``link_clk`` cycles
after ``MOVE`` falls. A marker word carries the move flag when a move was
marked after the 32nd cycle before the previous marker word was formed and
before this marker word is formed. A move's first changed sample reaches
the buffer words about 11 cycles after it is marked, so the frame in which
a move shifts the lane's bits always ends on a flagged marker. A restart of
the tracker, at a reset or a new frame length, clears the flag.

A lane writes a filler word (all zero) in place of its data while a gate
blocks it. The address still advances, so a gate never moves a lane's markers
relative to the other lanes of its subcarrier.

* The data-valid gate (``LANE_CONTROL.dv_gate``) blocks the lane while its
  lane reset is asserted.
* The error gate (``LANE_CONTROL.err_gate``) blocks the lane from an overflow
  or mismatch that the arbiter charges to it until its tracker accepts its
  next sync word (a hit or slip decision in lock, or a lock). The word that
  carries the marker of the accepted sync word is written normally, and the
  gate is released from that word on. A marker written on a miss while the
  lane is gated is filler.

Reports
-------

With every marker the tracker sends a report to the core, and it sends one
more when it loses lock.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``locked``
     - 1
     - Lane in lock
   * - ``address``
     - 11
     - Write address of the marker word
   * - ``id``
     - 2
     - Locked ID
   * - ``inverted``
     - 1
     - Locked polarity
   * - ``rotation``
     - 2
     - Locked rotation
   * - ``mfc``
     - 4
     - Multiframe count of the frame the marker ends
   * - ``slip``
     - 2
     - 1 early, 2 late, 0 none
   * - ``miss``
     - 1
     - Marker written on a miss
   * - ``id_bad``
     - 1
     - ID disagreed
   * - ``errors``
     - 6
     - Sync errors at the marker position
   * - ``generation``
     - 2
     - ``FRAME_LENGTH`` generation that the tracker searched with

A report crosses to the core through a request and acknowledge handshake with
its data held. A report that falls due while the previous one is still
unacknowledged is dropped, and the next frame's report carries the current
state. The report of a loss of lock is never dropped. It is sent as soon as
the previous report is acknowledged.

Every report crosses together with the epoch of its subcarrier's skew
buffers. The write side steps this 2-bit Gray count on the first
``link_clk`` cycle of every link reset, and the count reaches the core
through two flip-flops while the core side ignores the buffers, so it is
settled long before they are read again. A report therefore names the
buffer contents its marker address refers to, however long it waited in its
crossing. A tracker in its lane reset sends no report.

Alignment and pointer commit
----------------------------

Commit
~~~~~~

The arbiter of a subcarrier keeps the latest report of each lane. It takes a
report only when the report's epoch is the current epoch of the skew buffers,
its generation is the current ``FRAME_LENGTH`` generation, and the lane is not
in its lane reset. Reports are cleared while the
subcarrier's link domain is in reset, and a lane's report is cleared while
its lane reset is set. A commit therefore uses only reports raised since the
buffers and the lane last restarted, and no report raised before a link or
lane reset can commit after it. When a report is taken, the subcarrier is
not committed and its output FIFO is ready on both sides, the arbiter
commits if all of the following hold for the enabled lanes.

* No enabled lane is in its lane reset.
* Every enabled lane's latest report is locked, with the same multiframe count
  ``t``.
* ``t`` is not the count of the frame at which the subcarrier was last
  squelched.
* The IDs are distinct.
* With marker addresses taken relative to the arriving lane's, as signed
  11-bit differences, the largest minus the smallest is at most
  ``SKEW_LIMIT``.
* The synchronized write pointer has passed every marker address by 1 to
  1,023 words.

The check is pipelined because a commit is rare. The arbiter registers each
report once more as it arrives and works from copies of
``LANE_CONTROL.disable`` and ``LANE_CONTROL.lane_reset`` registered inside
the subcarrier, so a report or a change of these bits takes effect one core
cycle after it reaches the core. The conditions above are then tested over
six core cycles, and the commit is made 9 core cycles after the report that
completes them arrives, or later when the write pointer has not yet passed a
marker. The write pointer test uses a pointer up to three cycles old. For
the lower bound that can only delay a commit. The upper bound matters only
for a report that waited over 1,000 words in its crossing, and a simulation
assertion checks both bounds at every commit with the current pointer. A
report that arrives during the check restarts it. The unit testbench of the
subcarrier checks the 9 cycles.

At commit each enabled lane's read pointer is set to its marker address, the
lane map (ID, polarity and enable of every lane) is sent to the output side,
and reading starts once the output side has acknowledged the map. With a
frame length above ``SKEW_LIMIT`` + 64 the early lanes have not yet reported
the next frame when the last lane reports, so the commit frame is the first
frame whose reports from all enabled lanes are locked. A commit starts every
enabled lane on a marker word, and a simulation assertion checks that at the
first release.

Marker addresses count ``link_clk`` cycles. The gearing starts every word on
a bit taken at a rising edge of the forwarded clock, so a symbol begins in
the first half of a word (bit 0 or 1) or in the second half (bit 2 or 3),
and which half depends on the lane's bit offset and on the phase of the
gearing start-up. A symbol that begins in the first half is written one
cycle earlier than one that begins in the second half. The spread of two
lanes in the same half equals their skew in symbols, and that of two lanes
in different halves is their skew plus or minus one, which can change at
every start-up. The default ``SKEW_LIMIT`` of 608 covers 600 symbols of
skew, this cycle and seven one-symbol slips.

While ``out_clk`` is in reset, the output FIFO is not ready and the lane map
could not be taken, so a subcarrier that is not committed makes no commit
attempt. It commits on the first report taken after the FIFO is ready again
on both sides. A subcarrier that is already reading goes on reading, its
beats are dropped, and it resumes at its next start of frame. A subcarrier
whose output side enters reset after the commit and before the map is
acknowledged squelches at once. No overflow is therefore charged for an out
reset of any length.

Reading and marker alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readers of a subcarrier advance together whenever every enabled lane holds
at least one unread word. A frame counter counts advancing cycles from the
last marker release, against the frame length taken at commit. At each frame
boundary the markers of all enabled lanes must be released together.

* A lane whose next word is a marker while some other enabled lane's is not
  holds. The other lanes advance.
* When every enabled lane's next word is a marker, all advance together and
  the counter restarts. A lane that held for one cycle has slipped one
  symbol early relative to the others, and the others, when they held, had a
  lane one symbol late.
* A hold that would last a second advancing cycle is a mismatch.
* A marker reached more than one cycle before the expected boundary is a
  mismatch, and so is no marker by one cycle after it.
* A lane whose fill exceeds 1,536 words has overflowed, which is a mismatch.
  Fill is measured from the commit on, including the wait for the map
  acknowledge. That wait lasts a few cycles, because a subcarrier squelches
  when its output side enters reset before it acknowledges, so a simulation
  assertion fails on an overflow found in it.

Both corrections happen inside the overhead, so no other lane loses or repeats
a payload symbol, and the slipped lane is aligned again from the first payload
symbol of the next frame.

Squelch and recommit
~~~~~~~~~~~~~~~~~~~~

A mismatch, an overflow, a change of the enabled lanes, a change of
``FRAME_LENGTH``, a reset of the subcarrier's link domain, the lane reset of
an enabled lane, an output side that enters reset before it has taken the
lane map, and a released marker whose ID or polarity differs from the lane
map squelch the subcarrier. The arbiter stops the readers, ends the frame
in progress (see Deframing) and waits for a new commit. It records the
multiframe count of the current frame, and the next commit must be on a
different count. A change of ``FRAME_LENGTH`` clears the recorded count
instead, because every report taken after it comes from a new search. A mismatch found at a marker
(a marker more than one cycle early, a hold of a second cycle, or no marker
one cycle after the boundary) belongs to the frame that the marker would
begin, so the recorded count is the current one plus one. A marker that
differs from the lane map squelches one core cycle after its release, before
a beat of the frame it begins is complete, so that frame leaves nothing,
and the recorded count is that frame's. The frame that the marker ends
leaves as usual, with ``out_err``, because a relock in lock follows a miss. The readers of other
subcarriers and the trackers of every lane are not touched. The lanes charged
with a mismatch or overflow are those whose markers or fill caused it. A hold
of a second cycle and a missing marker are charged to the lanes without a
marker. The other causes charge no lane. Each squelch charges its lanes once,
and a new commit needs reports of a later frame, so a cause that lasts is
charged at most once per commit. A report from a disabled lane starts no
commit check. The charged lanes are reported in ``LANE_STATUS`` and, when
their error gate is set, gated.

Start condition
~~~~~~~~~~~~~~~

Output of a subcarrier starts only after the start condition. Writing
``START.arm`` arms every subcarrier that has not started since the core left
reset. ``CONTROL.auto_start``, set by default, arms every subcarrier when the
core leaves reset. An armed subcarrier starts at the first frame after a
commit whose multiframe count equals ``START.value`` when
``START.value_enable`` is set, and at the commit frame itself when it is not.
A started subcarrier resumes at the commit frame of every later recommit and
never waits for the start value again.

Deframing and output
--------------------

The crossbar puts every enabled lane into the slot named by its ID and flips
the sign bit of inverted lanes. The slots that no enabled lane claims carry
erasures. The deframer counts symbols from the frame boundary, drops the 48
overhead symbols and packs four symbol times into one 64-bit beat.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Content
   * - ``16n + 3 : 16n``
     - XI of symbol time ``n`` (``n`` = 0 is the oldest)
   * - ``16n + 7 : 16n + 4``
     - XQ
   * - ``16n + 11 : 16n + 8``
     - YI
   * - ``16n + 15 : 16n + 12``
     - YQ

The payload of a frame is ``(L - 48) / 4`` beats, so ``L`` must be a multiple
of 4. The first beat carries ``out_sof``. The deframer holds the newest
complete beat until the next one is complete, and holds the last beat of a
frame until the marker release of the next frame. That beat then leaves with
``out_eof``, and with ``out_err`` when any of these is true.

* A lane held at the marker release that ends the frame (a slip).
* Any enabled lane's marker that begins or ends the frame was written on a
  miss.
* Any enabled lane's marker that begins or ends the frame was written with a
  disagreeing ID.
* Any enabled lane's marker that ends the frame carries the move flag.

When the subcarrier is squelched in a frame, the held beat leaves at once
with ``out_eof`` and ``out_err`` and the beat being assembled is dropped. A
frame squelched before its first beat is complete leaves nothing.

The output FIFO of a subcarrier is 512 words of 72 bits (64 data bits, start,
end, error and one tick flag per lane). The scheduler serves the four FIFOs
round robin, one beat per ``out_clk`` cycle. There is no back-pressure.

Integrity
---------

Ticks
~~~~~

The core makes a tick every ``TICK_PERIOD`` core cycles, or at every rising
edge of ``tick_in`` when ``CONTROL.tick_pin`` is set. Ticks are counted in
8 bits, and the count is the interval's sequence number. The count crosses in
Gray code to every link domain and to ``out_clk``. A tick period below 16,384
core cycles (126 us) is taken as 16,384, which is longer than the largest
delay from a tick to its flag on the output side (below 3,000 core cycles).
For the same reason a ``tick_in`` edge is ignored when it comes less than
16,384 core cycles after the last tick, or less than 16,384 core cycles after
the core domain leaves the pin reset, which at power-up follows the lock of
the core PLL. The
count has a power-on value of 0 and no reset, because the count crossings rely
on it.

Check words
~~~~~~~~~~~

A lane in lock closes its input interval at the first payload symbol after a
new tick count arrives whose payload index is a multiple of 4. The tick marker
is written with that symbol, which is the first symbol of the new interval.
The input check word is CRC-4 (``x^4 + x + 1``, initial value 0, no final
inversion, symbol bit 3 first) over the payload symbols of the interval as
received. It is latched with the tick count and crosses to the core with a
held-data handshake.

On the output side a beat that carries a lane's tick flag closes that lane's
output interval before its own symbols are taken. The output check word is the
same CRC over the lane's slot in each beat, with the lane's inversion applied
again so that it equals the input word. It is labelled with the tick count
held in ``out_clk`` when the flag arrives and crosses to the core with a
held-data handshake. A lane's first input interval starts at its first payload
symbol after lock and its first output interval at its first beat after
commit, so you should skip the first pair after a commit. The host may compare a lane's pair only when both carry
the same sequence number. A lost tick flag merges two output intervals, and
pairing resumes with the next complete interval.

Counters
~~~~~~~~

Every lane has eleven 32-bit counters. They wrap, count from the pin reset,
and are latched on every tick into the registers that the host reads.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Domain
   * - 0
     - Frames in lock
     - link
   * - 1
     - Sync word errors at the marker position
     - link
   * - 2
     - Misses
     - link
   * - 3
     - Early slips
     - link
   * - 4
     - Late slips
     - link
   * - 5
     - Losses of lock
     - link
   * - 6
     - Commits of its subcarrier
     - core
   * - 7
     - Overflows charged to the lane
     - core
   * - 8
     - Mismatches charged to the lane
     - core
   * - 9
     - Clock losses of its subcarrier (every fall of ``SC_STATUS.clock_good``,
       also one inside a qualification)
     - core
   * - 10
     - Payload symbols of its slot written into the output FIFO while the
       lane is enabled. A disabled lane counts none.
     - core

The decision that ends a lock counts as a frame in lock and, when it is a
miss, as a miss. Counter 5 also counts a relock in lock and the restart of a
locked lane at a ``FRAME_LENGTH`` change. A lane reset, a link reset and a
lost clock are not counted.

Snapshot
~~~~~~~~

Writing ``SNAPSHOT.start`` captures 4,096 raw words of every lane into one
4096 x 4 EBR per lane. The start crosses as a Gray count, so the four lanes of
a subcarrier start on the same link cycle. Each subcarrier sets its done bit
when its capture is complete. A subcarrier whose link domain is in reset when
the start arrives does not capture and does not set its done bit.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released
through a three-stage synchronizer in that domain, so a domain leaves reset on
the third rising edge of its own clock after its reset request falls. The
core domain's units each take a copy of the synchronized reset, asserted with
it and released one edge later, on the fourth. No port
accepts a transfer while the logic behind it is in reset. The sending side of
every toggle and count crossing has a power-on value only.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Effect
     - Back in service
   * - Lane ``4s + k`` (``LANE_CONTROL.lane_reset``)
     - The lane's tracker is held and leaves lock. It sends no report and
       writes its words without frame or tick markers, in rotation 0, or
       filler when ``dv_gate`` is set. While the bit is set the arbiter
       keeps the lane's report clear and takes none of its reports, so a
       locked lane gets its sticky ``lock_lost``. When the lane is enabled,
       a commit check in progress is abandoned and no commit is made, and a
       committed subcarrier squelches at once, before any word written in
       reset is read, and records the count of the current frame. No lane
       is charged. The other lanes' trackers and the other subcarriers are
       not touched.
     - The tracker takes the current configuration set and searches with a
       new epoch from the release. The subcarrier sends payload again within
       8 frames of the release.
   * - Link domain of subcarrier ``s`` (``CONTROL.link_reset[s]``, or a
       clock loss)
     - Capture, trackers, buffer writes and snapshot capture of the
       subcarrier stop. The arbiter clears the four reports and squelches
       the subcarrier, recording the count of the current frame. The
       counters keep their values. The other subcarriers are not touched.
     - The link domain takes the current configuration set, every lane
       walks its delay to its target, and its trackers then search with a
       new epoch. The subcarrier sends payload again within 8 frames of the
       release, in the frame length written last.
   * - Core (``CONTROL.core_reset``)
     - Arbiters, readers, deframers, the write side of the output FIFOs and
       the SPI slave restart, so every subcarrier squelches and its frame in
       progress ends without ``out_eof``. Configuration registers, counters,
       sticky bits, check words and ``irq_n`` keep their values, and the
       trackers stay locked. Reports and check words that fall due during
       the reset are served after release. ``CORE_STATUS.reset_seen`` is
       set.
     - Every subcarrier commits on the first frame whose reports all arrive
       after release, and sends it, within 2 frames.
   * - ``out_clk`` (``CONTROL.out_reset``)
     - The scheduler and the read side of the FIFOs restart and the bus
       shows no valid beat. The FIFOs are emptied, so every frame in
       progress ends without ``out_eof``. A subcarrier that is reading stays
       committed and its beats are dropped. No subcarrier commits while the
       reset lasts, and one whose commit still waits for its lane map
       squelches at once with no lane charged, so a reset of any length
       charges no overflow.
     - Every subcarrier sends again from its first frame that starts after
       the FIFOs are released. A subcarrier that is not committed commits
       on the first report taken after the release.
   * - Pin (``rst_n``)
     - Every domain, including the configuration registers, counters,
       sticky bits, check words and snapshot done bits. ``irq_n`` goes high.
       The link domains qualify their clocks again with the default
       ``QUALIFY_TIME`` and the trackers search at the default
       ``FRAME_LENGTH``, so the image returns to the 6,144-symbol mode.
       ``TICK_COUNT`` keeps its value.
     - You must write the configuration again. The trackers restart at once
       when ``FRAME_LENGTH`` changes, and output resumes within 8 frames of
       that write.

``CORE_STATUS.reset_seen`` is set by every core reset, including the one
that the pin reset makes, and cleared only when you write 1 to it. A host
that clears it before a measurement and reads it clear afterwards knows that
no core reset fell in between, even one that restored every status it reads.

``CORE_STATUS.length_writes`` counts the writes of ``FRAME_LENGTH`` modulo 256,
every write included, also one of the same value or of a value that is
ignored. The pin reset clears it and a core reset keeps it. A host that reads
the same count before and after a measurement knows that no write fell in
between, unless a multiple of 256 writes did.

The budget of 8 frames is the relock budget of the sizes below, counted in
frames of the length in use. A link or lane reset records the count of its
frame, so the commit after it is never on that count. A core or pin reset
clears the recorded count.

What each port does while the logic behind it is in reset is given in
:doc:`interface`.

A request and acknowledge crossing keeps its acknowledge toggle with a
power-on value only and treats a request that differs from the acknowledge as
pending. A request made while its receiver is in reset is therefore served
after release, and no event is forged. The request toggle takes a send only
while its source domain is out of reset, and a power-on counter that feeds a
count crossing (``TICK_COUNT`` and the snapshot start count) counts only
outside the pin reset. A count crossing loads its last count
from the synchronized value when its receiver leaves reset, so an event sent
during the reset is not acted on.

Each output FIFO is one reset unit. A reset of either side holds both sides
empty until both are released with equal pointers, and the deframer then
writes from the next start of frame. The beats in the FIFO are lost, so a
frame in progress at a core or ``out_clk`` reset ends on the bus without
``out_eof``. The next ``out_sof`` of the subcarrier starts a new frame and you
should discard the unfinished one.

Sizes and margins
-----------------

The figures are those of the 6,144-symbol mode. Those of the 4,096-symbol
mode are given in Frame length modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Frame time
     - 6,144 / 125 MBd
     - 49.152 us
   * - Payload per frame
     - 6,144 - 48
     - 6,096 symbols, 1,524 beats
   * - Fastest link
     - 125 MBd + 200 ppm
     - 125.025 MBd
   * - Read capacity
     - 130 MHz / 125.025 MBd
     - 3.98% above the fastest link
   * - Bus load
     - 16 x 4 x 125.025 MBd x 6,096 / 6,144
     - 7.939 of 8.96 Gb/s (88.6%)
   * - Core burst into FIFOs
     - 4 x 64 bits x 130 MHz / 4
     - 8.32 Gb/s, below the bus rate
   * - Skew buffer fill in lock
     - 600 skew + commit and Gray latency
     - under 700 of 2,048
   * - Overflow limit
     - Fill above 1,536
     - Twice the largest fill in lock
   * - Marker spread
     - 11-bit addresses
     - unambiguous below 1,024, limit 608
   * - Metric RAM
     - 6,144 x 16 bits
     - 6 EBRs per lane
   * - EBR modes
     - Skew buffer 2048 x 9, metric RAM 1024 x 18, FIFO 512 x 36 twice,
       snapshot 4096 x 4
     - One DP16KD each, two per FIFO
   * - EBRs
     - 16 buffers + 96 metric + 8 FIFO + 16 snapshot
     - 136 of 208
   * - Relock budget
     - Qualification, start-up, search, commit
     - 8 frames (393 us)

Relock from a returning clock takes the qualification and start-up time
(``QUALIFY_TIME`` + 18 to ``QUALIFY_TIME`` + 146 ``ref_clk`` cycles, 30.7 to
35.8 us with the default, under 0.73 frame), up to one frame
until the first sync word, ``N`` = 3 frames of hits, and the commit, which
follows the last lane's locking marker within a few core cycles. The first
frame is sent at the commit frame, so the nominal figure is under 5 frames and
a missed hit adds one frame.

A link or lane reset needs no qualification, so its relock takes up to one
frame until the first sync word and ``N`` frames of hits, under 4 frames. After
a pin reset the same count starts when you write ``FRAME_LENGTH`` again.

Frame length modes
------------------

The image runs in one of two product modes, with frames of 6,144 or 4,096
symbols. Both modes keep the 32-symbol sync word, the tributary ID, the
multiframe count and the 48 overhead symbols, so a 4,096-symbol frame carries
4,048 payload symbols, a whole number of bus beats. The same netlist serves
both modes. The 4,096-symbol mode uses metric RAM words 0 to 4,095 of every
lane and leaves the others unused, and the skew buffers, output FIFOs and
snapshot memories are the same.

You select the mode by writing ``FRAME_LENGTH``. The pin reset returns the
image to the 6,144-symbol mode.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - 6,144-symbol mode
     - 4,096-symbol mode
   * - ``FRAME_LENGTH``
     - 6144 (reset value)
     - 4096
   * - ``QUALIFY_TIME``
     - 750 (30 us, reset value)
     - 400 (16 us)
   * - ``THRESHOLDS``
     - ``T`` = 5, ``N`` = 3, ``M`` = 5
     - Same
   * - ``SKEW_LIMIT``, ``START``, ``TICK_PERIOD``
     - Independent of the mode
     - Same

``QUALIFY_TIME`` follows from the relock budget below. The thresholds are the
same in both modes, because with the 6,144-symbol defaults the 4,096-symbol
mode meets the false-lock and lock-time bars. A higher ``T`` or a lower ``N``
would save search time that the budget does not need, at the cost of a far
term of the false-lock bound about a hundred times (``T`` = 6) or ten
thousand times (``N`` = 2) larger.

Figures per mode
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 6,144-symbol mode
     - 4,096-symbol mode
   * - Frame time
     - 49.152 us
     - 32.768 us
   * - Payload per frame
     - 6,096 symbols, 1,524 beats
     - 4,048 symbols, 1,012 beats
   * - Bus load at +200 ppm
     - 7.939 of 8.96 Gb/s
     - 7.908 of 8.96 Gb/s
   * - Hypotheses searched per lane
     - 6,144 positions x 4 rotations x 2 polarities
     - 4,096 positions x 4 rotations x 2 polarities
   * - Metric RAM words in use
     - 6,144 (6 EBRs)
     - 4,096 (first 4 EBRs)
   * - Skew buffer passes per frame
     - 3
     - 2
   * - Multiframe period (16 frames)
     - 786 us
     - 524 us
   * - Longest wait for ``START.value``
     - 16 frames
     - 16 frames
   * - Shortest tick interval (16,384 core cycles)
     - 2.56 frames
     - 3.85 frames
   * - Snapshot of 4,096 symbols
     - 0.67 frame
     - 1 frame
   * - Relock budget, 8 frames
     - 393.216 us
     - 262.144 us
   * - Qualification and start-up
     - 30.7 to 35.8 us, 0.63 to 0.73 frame
     - 16.7 to 21.8 us, 0.51 to 0.67 frame

Every rule that counts in frames counts in frames of the mode in use. The
rules that depend on the frame length hold in both modes as follows.

* Every position of the frame is searched in every rotation and polarity.
  Both lengths are far above the shortest legal frame length of the metric
  read-modify-write loop (see Metric RAM), so the loop has no read-after-write
  hazard in either mode.
* Marker addresses are 11 bits and wrap within a frame in both modes. The
  commit compares signed 11-bit differences, which are unambiguous below
  1,024, so ``SKEW_LIMIT`` keeps its default of 608. Both lengths are above
  ``SKEW_LIMIT`` + 64, so the commit frame is the first frame whose reports
  from all enabled lanes are locked.
* The multiframe count is 4 bits in both modes. The lock test, the successor
  rule and the start condition use it unchanged.
* The deframer sends ``(L - 48) / 4`` beats per frame.
* The tick period is counted in core cycles and does not depend on the mode.
  An interval closes at a payload index that is a multiple of 4, which falls
  on a beat boundary in both modes.
* The counters count frames of the mode in use.

Relock budget
~~~~~~~~~~~~~

Relock from a returning clock must finish within 8 frames, 262.144 us in the
4,096-symbol mode. Qualification and start-up take ``QUALIFY_TIME`` + 18 to
``QUALIFY_TIME`` + 146 ``ref_clk`` cycles (see :doc:`clocks_resets`), and the
start-up part is fixed by the gearing sequence and the monitor window, the
same in both modes. Search and commit take the rest. The relock statistics at
3e-2 measure search and commit from a random start, in frames of the mode.

.. list-table::
   :header-rows: 1

   * - Step
     - 6,144-symbol mode
     - 4,096-symbol mode
   * - Search and commit, 99.9% of 8,000 trials
     - 5.70 frames
     - 5.72 frames
   * - Search and commit, worst of 8,000 trials
     - 6.96 frames
     - 6.93 frames
   * - Left for qualification and start-up in the worst trial
     - 1.04 frames, 50.9 us
     - 1.07 frames, 34.9 us
   * - Qualification and start-up with ``QUALIFY_TIME`` = 750
     - 35.84 us, 0.73 frame
     - 35.84 us, 1.09 frames
   * - Qualification and start-up with ``QUALIFY_TIME`` = 400
     - 21.84 us, 0.44 frame
     - 21.84 us, 0.67 frame

Release 4.0 adds the delay walk of every lane to the start-up. The relock
statistics were run again with 645 ``link_clk`` cycles (5.16 us) charged to
every trial, more than the longest walk of 470 cycles
(``runs/statistics/README.md``, Relock with the delay walk charged). Every
trial of both modes still relocks within 8 frames.

.. list-table::
   :header-rows: 1

   * - Relock from a returning clock, 8,000 trials
     - 6,144-symbol mode, ``QUALIFY_TIME`` = 750
     - 4,096-symbol mode, ``QUALIFY_TIME`` = 400
   * - Worst without the walk
     - 7.69 frames
     - 7.60 frames
   * - Worst with 645 cycles of walk
     - 7.80 frames
     - 7.76 frames
   * - Within 8 frames, one-sided 95% lower bound
     - 8,000 of 8,000, 99.963%
     - 8,000 of 8,000, 99.963%

With 750 cycles the 4,096-symbol mode leaves no margin: one of 8,000 relocks
took 8.03 frames. Its one-sided 95% lower bound of 99.94% still meets the
99.9% bar, but a slow trial with one more missed hit would fail. With 400
cycles every trial meets the budget and the worst takes 7.60 frames, 0.40
frame inside it, against 0.31 frame in the 6,144-symbol mode with 750 cycles.
Qualification then still spans six whole monitor windows. The
6,144-symbol mode keeps 750 cycles, so its figures do not change.

Changing the mode in operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To change the mode, you write ``QUALIFY_TIME`` for the new mode and then
``FRAME_LENGTH``. A write of ``QUALIFY_TIME`` applies to the next
qualification and changes nothing in a running link domain. A write of
``FRAME_LENGTH`` that changes the value has these effects.

1. The register takes the new length at once and steps the 2-bit
   ``FRAME_LENGTH`` generation.
2. Every committed subcarrier squelches at once. Its frame in progress ends
   with ``out_eof`` and ``out_err``, or leaves nothing when no beat of it is
   complete. No lane is charged, the recorded count is cleared, and the
   reports of every lane are cleared, so a locked lane gets its sticky
   ``lock_lost``.
3. The arbiter takes only reports of the new generation, so no report found
   at the old length can commit. Two bits are enough, because a report waits
   in its crossing for under 1 us and four writes that change the length
   take at least 20 us over SPI.
4. The configuration set (frame length, generation, thresholds and lane
   controls) crosses to every link domain as a whole. Every tracker of a
   running link domain restarts with a new epoch in the new length as soon as
   the set arrives, within 400 ns of the write, without waiting for the end
   of its frame.
5. A link domain in reset (a lost clock, a link reset or a qualification in
   progress) takes the current set when it leaves reset, and its trackers do
   not search until the set has arrived. A lane in its lane reset does the
   same at its release. A write made while a clock is lost therefore applies
   when the clock returns.

Every subcarrier then acquires as from a cold start. The first frame of the
new length leaves the bus within 8 frames of the new length after the write,
or after the return of a subcarrier that was in reset. The cold-start
statistics bound the time from the write: every one of 8,000 acquisitions
committed within 8 frames in each mode (worst 7.03 frames at 4,096 and
6.99 at 6,144), and the restart adds under 400 ns.

Thresholds written alone apply from each tracker's next frame boundary. They
are the same in both modes, so a mode change needs no ``THRESHOLDS`` write.

Line in the other length
~~~~~~~~~~~~~~~~~~~~~~~~

The line may change its frame length before you write ``FRAME_LENGTH``.
Because 12,288 = 2 x 6,144 = 3 x 4,096, a lane locked at 6,144 on a 4,096
line finds a sync word at every second expected position, and a lane locked
at 4,096 on a 6,144 line at every third. Without the successor rule these hits
keep the miss run below ``M`` and the lane stays locked for good, sending
misframed payload. With the rule each of these hits is a miss, because the
line's count steps by 3 in 2 expected frames (or by 2 in 3), so it is never
the successor while the far end's count runs on.

* The first frame of the new length still begins where the lane expects it,
  so its marker is a true hit. The lane loses lock at the ``M``-th expected
  position after it, 5 frames with the default. If the far end's count jumps
  at the switch, one of the first hits can carry the successor by chance and
  restart the miss run, and the lane loses lock within ``M`` + 4 frames of
  the switch. Later hits differ from the successor by one more count each
  time. A hit whose count does not decode stays a hit, so at 3e-2 (2.2% of
  count fields) the loss can come later. In the statistics at 3e-2, 96%
  and 98% of locked lanes (one run per direction) lost lock within 6 frames
  of the change with the count running on and every one within 13 frames,
  and with a jump of the count 84% and 92% within 6 frames and every one
  within 17 frames. No lane locked again on the other length.
* No misframed frame leaves with ``out_err`` clear. No two consecutive
  expected positions both carry a sync word of the line, so every frame after
  the first frame of the new length begins or ends on a marker written on a
  miss, and ``out_err`` covers both.
* A lane searching at one length on a line of the other never locks. Each
  position sees a sync word at most every second frame, so no hit count
  rises above 1, whatever ``N``.

The successor rule holds in both modes and in lock only. At 3e-2 it raises
the miss rate of a locked lane from 3.4e-4 to about 1.6e-3 per frame, and no
loss of lock or squelch was seen in 1e7 locked lane-frames in either mode
(see the locked-run statistics in ``runs/``). Every miss flags its marker,
so at 3e-2 about 2.4% of frames leave with ``out_err`` instead of about 1.2%,
although their payload is not damaged.

Implementation
~~~~~~~~~~~~~~

The rules of the mode are placed in the RTL as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Implementation
   * - Successor rule
     - ``frame_tracker`` tests the count of every rotation and polarity a
       stage ahead of the lock check against ``lock_mfc`` + 1, and the
       sample of the locked hypothesis keeps its hit only when its count is
       the successor or does not decode. The decision table and the loss
       worked out ahead are unchanged.
   * - ``out_err`` on the opening marker
     - ``deframer`` keeps the miss and ID flags of the marker that begins
       the frame and sets ``out_err`` at the frame's end.
   * - Squelch at a ``FRAME_LENGTH`` change
     - ``core_subcarrier`` sees the generation step in its own copy of the
       register and squelches with no lane charged. The arbiter clears its
       reports, the recorded count and any check in progress, and
       ``marker_barrier`` takes the frame length at every commit.
   * - Report generation
     - A 2-bit generation is part of the configuration set and of every
       report. A tracker takes it with the frame length at each restart and
       restarts when either changes, and the generation travels with the
       markers, so a report found before the restart leaves with the old
       generation. The arbiter takes only reports of the register's
       generation.
   * - Configuration before search
     - A tracker stays in its hold after a link reset until the first
       configuration set arrives. A lane reset is released by a set, so it
       needs no separate mark.

``QUALIFY_TIME`` and the clock monitor need no change for the mode, and it
adds no block RAM.

Assumed figures
---------------

* Sync word, ID codewords and a 4-bit multiframe count in an extended Hamming
  code.
* Sign and magnitude soft values, sign first on the wire.
* ``Q0`` of the IDDRX2F is the earliest bit.
* A DELAYF tap is 25 ps. ``LOADN`` low loads the load value, and with
  ``LOADN`` high each falling edge of ``MOVE`` takes ``DIRECTION`` (0 for more
  delay, 1 for less) and steps the counter once, unless it is at the end of the
  range in that direction. ``CFLAG`` is high at 127 after a move up and at 0
  after a move down. ``DIRECTION`` must be stable from 2 ``link_clk`` cycles
  before ``MOVE`` rises until after it falls. No figure for these rules was
  found in the technical note or data sheet text at hand.
* The forwarded clock's falling edge is within 0.100 ns of the middle of its
  period at the front end.
* The FEC decoder takes every beat with no back-pressure.
* The receiving device of the bus has the input levels of HSTL15 class I.
* The board does not terminate the LVDS pairs, so the device's own 100 ohm
  termination is used.
