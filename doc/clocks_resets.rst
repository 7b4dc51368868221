Clocks and resets
=================

The image runs on five groups of clocks. The 25 MHz oscillator drives
``ref_clk`` and two PLLs, which make ``core_clk`` and ``out_clk``. Each
subcarrier brings its own forwarded 250 MHz clock, which becomes the edge
clock of its IDDRX2F gearing and, divided by two, the ``link_clk`` of its link
domain. The groups are unrelated for timing, and every path between them goes
through one of the crossings listed at the end of this page.

``clock_control`` runs in ``ref_clk``, because that is the only clock that is
always present. It watches the four link clocks, runs the gearing start-up of
each subcarrier and raises the reset requests of every domain.

Clocks
------

.. csv-table:: Clock constraints
   :file: ../constraints/clocks.csv
   :header-rows: 1

The link clocks are constrained at 125 MBd plus 200 ppm, the fastest rate that
the front end may send. The ``link_eclk`` nets need no line of their own,
because nextpnr derives 250.05 MHz for them through the ECLKSYNCB, and it
derives the same 125.025 MHz for ``link_clk`` through the CLKDIVF.

PLL settings
~~~~~~~~~~~~

Both PLLs take ``ref_clk`` and feed back from CLKOP.

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - Phase detector
     - VCO
     - Frequency
   * - ``u_core_pll``
     - ``core_clk``
     - 5
     - 26
     - 5
     - 5 MHz
     - 650 MHz
     - 130 MHz
   * - ``u_out_pll``
     - ``out_clk``
     - 5
     - 28
     - 4
     - 5 MHz
     - 560 MHz
     - 140 MHz

The output frequency is 25 MHz x CLKFB_DIV / CLKI_DIV and the VCO runs at the
output frequency times CLKOP_DIV, inside the 400 to 800 MHz range of the PLL.
No single VCO gives both 130 and 140 MHz, so two PLLs are used. The phase and
loop filter settings are those that ``ecppll`` writes for the same
frequencies. With the FREQUENCY lines of the two nets removed, nextpnr derives
130.0 MHz for ``core_clk`` and 140.0 MHz for ``out_clk`` from these settings.

Link clocking
~~~~~~~~~~~~~

Each forwarded clock enters on a PCLK pin (see :doc:`pins`) and drives one
ECLKSYNCB, whose output ``link_eclk[s]`` is the edge clock of the bank. A
CLKDIVF with ``DIV`` "2.0" divides it into ``link_clk[s]`` on the primary clock
network. Every data lane of the subcarrier enters an IDDRX2F clocked by both,
which delivers four bits per ``link_clk`` cycle with ``Q0`` the earliest.
``ALIGNWD`` is tied low on the IDDRX2F and the CLKDIVF, because the trackers
find the symbol boundary by rotation and never need the gearing to slip.

Gearing start-up
----------------

The CLKDIVF and the IDDRX2F gearing of a subcarrier must start from the same
edge-clock edge, otherwise the word boundary of the gearing and the phase of
``link_clk`` can disagree. Lattice's ECP5 and ECP5-5G High-Speed I/O
Interface technical note therefore requires the divider to leave reset while
the edge clock is stopped. ``clock_control`` runs this sequence from
``ref_clk`` for each subcarrier once its clock has qualified.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ref_clk`` cycles
     - ECLKSYNCB ``STOP``
     - CLKDIVF and IDDRX2F ``RST``
     - Purpose
   * - Reset
     - 4
     - 0
     - 1
     - Divider and gearing are reset while the edge clock still runs
   * - Stop
     - 4
     - 1
     - 1
     - The edge clock stops
   * - Release
     - 4
     - 1
     - 0
     - The divider leaves reset with no edge clock
   * - Start
     - 4
     - 0
     - 0
     - The edge clock restarts, so divider and gearing start together

The link domain leaves reset one cycle after the last step, 17 ``ref_clk``
cycles (680 ns) after the sequence began. ``STOP`` and ``RST`` are driven
directly from ``ref_clk`` registers, so they carry no glitch.

Outside this sequence the ECLKSYNCB and the CLKDIVF run whenever the pin clock
runs, including while the link domain is held in reset. The clock monitor
depends on this.

Clock monitor
-------------

Each subcarrier has a 4-bit counter in its ``link_clk``. The counter has a
power-on value only, so no reset ever stops it. Its top bit toggles every 8
link cycles and crosses into ``ref_clk`` through two flip-flops. The monitor
counts the toggles in a window of 64 ``ref_clk`` cycles, shared by the four
subcarriers, and a window is good when it holds 37 to 43 toggles.

.. list-table:: Window arithmetic
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Window
     - 64 x 40 ns
     - 2.56 us
   * - Toggles at 125 MHz
     - 2.56 us x 125 MHz / 8
     - 40
   * - Change at 200 ppm
     - 40 x 2e-4
     - 0.008 toggles
   * - Counting error
     - Window phase and synchronizer, each end
     - at most 2 toggles
   * - Always good
     - 39 to 41 toggles
     - within 2.5% of 125 MHz
   * - Always bad
     - below 35 or above 45 toggles
     - more than 12.5% off
   * - Stopped clock seen
     - 2 windows, synchronizer and register
     - under 5.3 us
   * - Highest countable clock
     - 8 link cycles longer than one ``ref_clk`` period
     - 200 MHz

The nominal link therefore passes with at least one toggle to spare at either
limit. Note that a clock above 200 MHz aliases and its count is meaningless.
The CLKDIVF cannot deliver such a clock from an edge clock inside its rated
range, so the case is not handled.

A bad window asserts the link reset request of its subcarrier on the next
``ref_clk`` cycle and restarts qualification. ``SC_STATUS.clock_good`` shows
the result of the latest window.

During the gearing start-up the edge clock is stopped, so the divider stops
too. Every window that overlaps the sequence is discarded, and the first
window after it that begins in normal operation is judged again.

Qualification
~~~~~~~~~~~~~

While the link domain is held, the first good window starts qualification.
The qualification counter starts at 64, which credits the good window, and
then counts ``ref_clk`` cycles. A bad window returns the subcarrier to waiting.
When the counter reaches ``QUALIFY_TIME`` the gearing start-up begins. The
default of 750 cycles is 30 us of clock seen good without a break. A value
below 64 acts as 64.

Counted from the moment the clock returns, the link domain leaves reset
between ``QUALIFY_TIME`` + 18 and ``QUALIFY_TIME`` + 146 ``ref_clk`` cycles
later. The 18 cycles are the start-up and its registers, and up to two windows
(128 cycles) are lost when the clock returns inside a window or just before
one begins. With the default this is 30.7 to 35.8 us, under 0.73 frame of the
8-frame relock budget. In the 4,096-symbol mode you write 400, which gives
16.7 to 21.8 us, under 0.67 frame of that mode (see the specification's
Frame length modes).

``QUALIFY_TIME`` is a core register. It crosses to ``ref_clk`` through a
request and acknowledge handshake (``cdc_handshake``), sent from ``core_clk``
whenever the register differs from the value last sent. The register is
quasi-static, but you may write it while a qualification is running, and the
handshake delivers the whole 16-bit word, so the comparison never sees a mix
of old and new bits. A new value applies from the next ``ref_clk`` cycle after
it arrives. The ``ref_clk`` copy returns to 750 on the pin reset, like the
register itself.

Resets
------

Every domain has its own reset, asserted asynchronously and released through
a three-stage ``reset_sync`` in that domain, so the domain leaves reset on the
third rising edge of its own clock after the request falls. In ``core_clk``
the host interface, the output path, the core counters and every subcarrier's
core side, buffers and link host copy the synchronized core and configuration
resets into registers of their own, asserted with them and released on the
fourth edge, so that no reset register drives loads across the chip.
``clock_control``
raises one request per domain. Each request is an active-high ``ref_clk``
register that the pin reset sets asynchronously, so it carries no glitch and
needs no running clock to assert. The core synchronizes each request into its
domain.

A ``reset_sync`` can build its last stage several times (``COPIES``), so that
each unit gets its own driver. The link reset of a subcarrier has eleven
copies: one for its shared logic, one per lane for the tracker, one per lane
for the delay trim, one for the write address and one for the skew buffer's
write side. The configuration reset of a subcarrier's link domain has five,
one for the link host and one per lane's counters. The request reaches only
the first two stages.
Every copy takes its asynchronous reset from the second stage, so it is
asserted one clock-to-output and one route after the chain, with no running
clock, and it is released on the third edge like the chain. The route from
the second stage to each copy is a path of the domain's own clock, which
nextpnr times, so the copies can sit next to their units without lengthening
the request's route. With the copies on the request, that route reached
eleven pins spread over the subcarrier and came within 0.170 ns of its limit
on grade 7.

A synchronizer's output does not drive logic across the device. Units far
from it, such as each deframer and each side of each output FIFO, take a
registered copy of their domain's reset, so they enter and leave reset one
cycle after the synchronizer. An output FIFO refuses writes while its write
side is in reset, which covers the deframer's cycle of delay.

The pin reset is ``rst_n`` through a three-stage ``reset_sync`` in
``ref_clk``. It is asserted at once and released on the third ``ref_clk`` edge
after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Domain
     - Request
     - Sources
     - What the reset alone does
   * - Link of subcarrier ``s``
     - ``link_reset_request[s]``
     - Pin reset, clock bad, qualification, gearing start-up,
       ``CONTROL.link_reset[s]``
     - Capture, trackers, buffer writes and snapshot capture of the
       subcarrier stop, its reports are cleared and its output is squelched.
       The other subcarriers are not touched.
   * - Core
     - ``core_reset_request``
     - Pin reset, ``u_core_pll`` not locked, ``CONTROL.core_reset`` for 16
       ``ref_clk`` cycles
     - Alignment, reading, deframing, the FIFO write sides and the SPI slave
       restart. Configuration registers, counters, sticky bits and ``irq_n``
       keep their values, and the trackers stay locked.
   * - Out
     - ``out_reset_request``
     - Pin reset, ``u_out_pll`` not locked, ``CONTROL.out_reset``
     - The scheduler and the FIFO read sides restart and the bus shows no
       valid beat. No subcarrier commits while it lasts.
   * - Gearing of subcarrier ``s``
     - ``gearing_reset[s]``
     - Gearing start-up only
     - CLKDIVF and IDDRX2F restart from the next edge-clock edge.

A lane reset (``LANE_CONTROL.lane_reset``) is not a domain reset. The bit
holds one lane's tracker inside its running link domain. In ``core_clk`` the
arbiter keeps that lane's report clear, and takes none of its reports, while
the bit is set. The bit reaches the tracker through the configuration
handshake of the subcarrier, a few link cycles later.

The full effect of each reset and how long each domain takes to come back are
given in the Resets section of the specification, and what each port does
while the logic behind it is in reset in :doc:`interface`.

.. list-table:: Request latency
   :header-rows: 1

   * - Cause
     - Assertion
     - Release
   * - ``rst_n``
     - Asynchronous
     - 3 ``ref_clk`` cycles after ``rst_n`` rises, then qualification for the
       link domains
   * - ``CONTROL.link_reset`` or ``CONTROL.out_reset``
     - 3 ``ref_clk`` cycles
     - 3 ``ref_clk`` cycles
   * - ``LANE_CONTROL.lane_reset``
     - A few link cycles, through the configuration handshake
     - A few link cycles, through the configuration handshake
   * - ``CONTROL.core_reset``
     - 4 ``ref_clk`` cycles after the write
     - 16 ``ref_clk`` cycles (640 ns) after assertion
   * - PLL loses lock
     - 3 ``ref_clk`` cycles
     - 3 ``ref_clk`` cycles after lock
   * - Forwarded clock stops
     - under 5.3 us
     - after qualification and start-up

``CONTROL.core_reset`` is a one-cycle pulse in ``core_clk``, which is shorter
than a ``ref_clk`` period. ``clock_control`` turns each rising edge of it into
a toggle in ``core_clk``, synchronizes the toggle and stretches its change to
16 ``ref_clk`` cycles. A pulse written while a stretch is running restarts it.

Crossings
---------

Every path from one clock group to another passes through a crossing of the
table below. A handshake row covers both its request and its acknowledge,
which crosses back. The ``Instances`` column names the synchronizer instances,
or the cells where a crossing has no synchronizer, with every generate index
written as ``[s]``. The ``Bound`` column names the limits of the next section
that the routed delays of the row must meet.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
     - Instances
     - Bound
   * - ``rst_n``
     - pin to ``ref_clk``
     - ``reset_sync``, three stages
     - ``u_pin_reset``
     - reset assertion
   * - Reset requests
     - ``ref_clk`` to ``core_clk``, ``out_clk`` and ``link_clk[s]``
     - Asynchronous assertion, ``reset_sync`` release in the domain
     - ``u_core_reset``, ``u_core_config_reset``, ``u_out_reset``,
       ``u_link_reset``, ``u_link_config_reset``
     - reset assertion
   * - Link reset into the skew buffer read side
     - ``link_clk[s]`` to ``core_clk``
     - Asynchronous assertion, ``reset_sync`` release in ``core_clk``
     - ``u_buffer.u_active_sync``
     - reset assertion
   * - Gearing start-up
     - ``ref_clk`` to ``link_clk_p[s]`` and ``link_clk[s]``
     - ``STOP`` and ``RST`` driven by ``ref_clk`` registers, no synchronizer
       because each step holds for 4 ``ref_clk`` cycles
     - ``u_edge_sync``, ``u_divider``, ``link_data_p[s]$tr_io$IOL``
     - start-up step
   * - Divided link clock
     - ``link_clk[s]`` to ``ref_clk``
     - Toggle of a free-running divider through ``cdc_sync``, counted
     - ``u_clock_control.u_divided_sync``
     - first stage, settling
   * - PLL lock
     - PLL to ``ref_clk``
     - ``cdc_sync``
     - ``u_clock_control.u_lock_sync``
     - first stage, settling
   * - ``CONTROL.link_reset``, ``CONTROL.out_reset``
     - ``core_clk`` to ``ref_clk``
     - ``cdc_sync`` of independent static levels
     - ``u_clock_control.u_control_sync``
     - first stage, settling
   * - ``CONTROL.core_reset``
     - ``core_clk`` to ``ref_clk``
     - Toggle with a power-on value only through ``cdc_sync``
     - ``u_clock_control.u_pulse_sync``
     - first stage, settling
   * - ``QUALIFY_TIME``
     - ``core_clk`` to ``ref_clk``
     - ``cdc_handshake``, 16 bits held
     - ``u_clock_control.u_qualify_cross``
     - first stage, settling, held data
   * - ``clock_good``
     - ``ref_clk`` to ``core_clk``
     - ``cdc_sync`` of a level per subcarrier
     - ``u_host.u_clock_good_sync``
     - first stage, settling
   * - ``link_ready``
     - ``link_clk[s]`` to ``core_clk``
     - ``cdc_sync`` of the released link reset
     - ``u_host.u_link_ready_sync``
     - first stage, settling
   * - Skew buffer data
     - ``link_clk[s]`` to ``core_clk``
     - Dual-clock EBR, read only below the synchronized write pointer
     - ``u_buffer.g_lane[s].memory``
     - memory
   * - Skew buffer write pointer
     - ``link_clk[s]`` to ``core_clk``
     - Gray code through ``cdc_sync``
     - ``u_buffer.u_pointer_sync``
     - first stage, settling, Gray skew
   * - Skew buffer epoch
     - ``link_clk[s]`` to ``core_clk``
     - 2-bit Gray count through ``cdc_sync``, changed only while the core
       side ignores the buffers. Each tracker report carries the epoch it
       was raised in
     - ``u_buffer.u_epoch_sync``
     - first stage, settling, Gray skew
   * - Tracker reports, input check words, counters, snapshot done
     - ``link_clk[s]`` to ``core_clk``
     - ``cdc_handshake`` with held data
     - ``u_report_cross``, ``u_check_cross``, ``u_counters_cross``,
       ``u_done_cross``
     - first stage, settling, held data
   * - Lane configuration (with the delay targets and the set number) and error events
     - ``core_clk`` to ``link_clk[s]``
     - ``cdc_handshake`` with held data
     - ``u_config_cross``, ``u_error_cross``
     - first stage, settling, held data
   * - Delay status
     - ``link_clk[s]`` to ``core_clk``
     - ``cdc_handshake`` with held data, offered in every cycle out of
       reset, so that the core copy is loaded again after a core reset. The
       word carries the number of the configuration set that the status
       reflects, taken from the set three cycles after its arrival
     - ``u_status_cross``
     - first stage, settling, held data
   * - Delay control
     - ``link_clk[s]`` to ``DELAYF``
     - ``LOADN``, ``MOVE`` and ``DIRECTION`` straight from flip-flops.
       ``DIRECTION`` settles two cycles before ``MOVE`` rises and holds
       until after it falls
     - ``link_data_p[s]$tr_io$IOL``
     - delay pin
   * - Delay flag
     - ``DELAYF`` to ``link_clk[s]``
     - ``cdc_sync``, read three cycles after ``MOVE`` falls
     - ``u_cflag_sync``
     - first stage, settling
   * - Tick count
     - ``core_clk`` to ``link_clk[s]`` and ``out_clk``
     - ``cdc_count``, Gray-coded count
     - ``u_link_host.u_tick_cross``, ``u_output.u_tick``
     - first stage, settling, Gray skew
   * - Snapshot start
     - ``core_clk`` to ``link_clk[s]``
     - ``cdc_count``, Gray-coded count
     - ``u_snapshot_cross``
     - first stage, settling, Gray skew
   * - Snapshot data
     - ``link_clk[s]`` to ``core_clk``
     - Dual-clock EBR, read by the host after the snapshot done handshake
     - ``u_snapshot.g_lane[s].u_ebr``
     - memory
   * - Lane maps
     - ``core_clk`` to ``out_clk``
     - ``cdc_handshake`` with held data
     - ``u_output.g_map[s].u_map``
     - first stage, settling, held data
   * - Output FIFO data
     - ``core_clk`` to ``out_clk``
     - Dual-clock EBR, read only below the synchronized write pointer
     - ``u_fifo.u_memory``
     - memory
   * - Output FIFO write pointer
     - ``core_clk`` to ``out_clk``
     - Gray code through ``cdc_sync``
     - ``u_fifo.u_write_gray``
     - first stage, settling, Gray skew
   * - Output FIFO read pointer
     - ``out_clk`` to ``core_clk``
     - Gray code through ``cdc_sync``
     - ``u_fifo.u_read_gray``
     - first stage, settling, Gray skew
   * - Output FIFO reset hold, write side
     - ``core_clk`` to ``out_clk``
     - Hold flag and its acknowledge through ``cdc_sync``
     - ``u_fifo.u_write_hold``, ``u_fifo.u_read_ack``
     - first stage, settling
   * - Output FIFO reset hold, read side
     - ``out_clk`` to ``core_clk``
     - Hold flag and its acknowledge through ``cdc_sync``
     - ``u_fifo.u_read_hold``, ``u_fifo.u_write_ack``
     - first stage, settling
   * - Output check words
     - ``out_clk`` to ``core_clk``
     - ``cdc_handshake`` with held data
     - ``u_check.g_cross[s].u_word``
     - first stage, settling, held data
   * - SPI pins, ``tick_in``
     - pin to ``core_clk``
     - ``cdc_sync``
     - ``u_spi.u_pin_sync``, ``u_tick.u_tick_in_sync``
     - first stage, settling

``STOP`` of the ECLKSYNCB and ``RST`` of the CLKDIVF and IDDRX2F act on the edge
clock and the divider. They are released while the edge clock is stopped (see
Gearing start-up), so no synchronizer is needed, and their order is set by the
start-up steps.

Crossing limits
~~~~~~~~~~~~~~~

nextpnr has no false-path or maximum-delay constraint, so it times none of
these paths. Each limit below is therefore checked on the routed design
instead. A delay is taken from the launching clock edge at the source register
and includes its clock-to-output time, every routing and logic delay on the
path and the setup or recovery time of the receiving pin, each at the largest
of nextpnr's figures. nextpnr gives the global clock network no delay, so clock skew
between the two ends is not part of the figure. In the limits, ``T_d`` is the
period of the receiving clock and ``T_s`` that of the sending clock, both at
the frequencies of the clock table.

.. list-table::
   :header-rows: 1

   * - Bound
     - Limit
     - Reason
   * - first stage
     - Delay into the first flip-flop of a synchronizer at most ``T_d``
     - Every change then reaches the first stage within one receiving cycle,
       so the crossing latencies on this page hold to within one cycle. The
       first stage must be fed by one register, because logic that combines
       several registers can glitch.
   * - settling
     - Clock-to-output, routing and setup from the first to the second
       flip-flop at most ``T_d / 2``
     - At least half a receiving period is left for a metastable first stage
       to settle. No metastability constants of the ECP5 flip-flops were
       found, so the half period is an assumed design rule and no MTBF is
       computed.
   * - held data
     - Delay of each held data bit into the receiving register at most
       ``2 T_d``
     - The sender loads the held data on the same edge as it toggles the
       request. The receiver takes the data two edges after the first edge
       that could see the new request, that is at least ``2 T_d`` after the
       sending edge, and the data stays held until the acknowledge returns.
   * - Gray skew
     - Latest delay of any bit minus the earliest delay of any bit of one
       Gray bus at most ``min(T_s, T_d)``
     - Successive codes leave at least ``T_s`` apart, so a skew below ``T_s``
       keeps their changes in order and a sample sees an old or a new code.
       Below ``T_d`` every change also lands within one receiving cycle of
       its neighbours, so the pointer or count seen lags by at most one
       cycle beyond the synchronizer.
   * - reset assertion
     - Delay of an asynchronous reset into every stage of its
       ``reset_sync``, recovery included, at most ``T_d``
     - The domain is reset within one cycle of its request, as the request
       latency table assumes. Release is taken by the synchronizer stages.
       The copies of a ``reset_sync`` follow its second stage within one
       more cycle, on a path that nextpnr times, which is still far inside
       the ``ref_clk`` cycles of the request latency table.
   * - start-up step
     - Delay of ``STOP`` or ``RST`` at most 4 ``T_s``, which is 160 ns for
       the ``ref_clk`` registers that drive them
     - Each step of the gearing start-up lasts 4 ``ref_clk`` cycles, and a
       control must settle within its step.
   * - delay pin
     - Delay from a flip-flop to ``LOADN``, ``MOVE`` or ``DIRECTION`` of a
       DELAYF at most ``T_s``, with no logic between them
     - The sequencer changes ``DIRECTION`` two cycles before ``MOVE`` rises
       and reads ``CFLAG`` three cycles after ``MOVE`` falls. A control
       that settles within one cycle keeps that order at the pin. nextpnr
       gives these pins only the generic arcs of the input cell, so the
       route itself is bounded here.
   * - memory
     - No routed path is bounded
     - The write and read ports of a dual-clock EBR have no timing arc
       between them. A word is read only after its write is covered by the
       synchronized pointer or by the done handshake, both bounded in their
       own rows.

.. list-table:: Limits at the constrained frequencies
   :header-rows: 1

   * - Receiving clock
     - ``T_d`` (ns)
     - first stage, reset assertion (ns)
     - settling (ns)
     - held data (ns)
   * - ``core_clk``, 130 MHz
     - 7.692
     - 7.692
     - 3.846
     - 15.385
   * - ``out_clk``, 140 MHz
     - 7.143
     - 7.143
     - 3.571
     - 14.286
   * - ``link_clk[s]``, 125.025 MHz
     - 7.998
     - 7.998
     - 3.999
     - 15.996
   * - ``ref_clk``, 25 MHz
     - 40.000
     - 40.000
     - 20.000
     - 80.000

The Gray skew limit is 7.692 ns for the skew buffer pointer and the tick and
snapshot counts into the link clocks, and 7.143 ns for the output FIFO
pointers and the tick count into ``out_clk``.

Checking the routed crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pnr.sh`` asks nextpnr for an SDF file (``tineola.sdf``) beside the
routed design. You then run the check on the committed seed's run folder with

.. code-block:: sh

   make crossings GRADE=8

which writes ``crossings.md`` into the run folder. The script
``scripts/crossings.py`` follows every path of the routed netlist from the
register or pin that launches it to the register that captures it, and takes
every delay from the SDF. It fails in any of these cases.

* A crossing has no row in the table above, or a row matches no crossing.
* A crossing enters logic other than the first stage of a synchronizer, the
  receiving register of a handshake or a ``reset_sync``, and no row allows
  it.
* A first stage is fed by logic over several registers, or feeds anything
  but its second stage.
* A delay exceeds its limit.
* A clock net drives a pin other than a clock pin.
* A cell output that drives logic has no timing arc in the SDF, so no path
  through it could be traced.
* A delay, a clock, a line of the SDF or a table row cannot be read.

In run 4 (commit ``57865f8``, grade 8) the check passes on seeds 1 to 4. Each
seed has 338 crossings with 4,542 receiving pins, and 40 dual-clock EBRs. The
smallest margin of each bound over the four seeds is listed below.

.. list-table:: Smallest margins of run 4
   :header-rows: 1

   * - Bound
     - Seed
     - Crossing
     - Delay (ns)
     - Limit (ns)
     - Margin (ns)
   * - reset assertion
     - 3
     - ``u_link_reset`` of subcarrier 3, from ``ref_clk``
     - 7.245
     - 7.998
     - 0.753
   * - settling
     - 3
     - ``u_output.u_tick``, first to second stage in ``out_clk``
     - 2.668
     - 3.571
     - 0.903
   * - first stage
     - 2
     - SPI pins and ``tick_in``
     - 3.713
     - 7.692
     - 3.979
   * - Gray skew
     - 4
     - Output FIFO read pointer
     - 0.933
     - 7.143
     - 6.210
   * - held data
     - 3
     - Link to core handshakes
     - 3.576
     - 15.385
     - 11.809
   * - start-up step
     - 1
     - Gearing start-up controls
     - 5.356
     - 160.000
     - 154.644

These figures come from SDF files written by reloading the routed designs of
run 4, because that run predates the SDF option. A new run of seed 1 with the
option (``flow/pnr.sh`` of commit ``b3c8744``) on the same netlist gave a
routed design identical to run 4's and the same crossing figures.

A run folder from before the SDF option has only ``routed.json``. nextpnr can
load it again with its placement and routing and write the SDF, in about two
minutes and 3 GB of memory for the whole image:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tineola.lpf \
     --json build/pnr/g8_s1/routed.json --no-pack --no-place --no-route \
     --sdf build/pnr/g8_s1/tineola.sdf

The routing delays of a reloaded design equal those of the run, but nextpnr
gives some carry-chain cells slightly different delays after a reload, so the
SDF of the run itself is preferred.
