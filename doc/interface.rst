Interface
=========

The top level is ``tineola_top``. Differential ports are named by their true
pin, and the complement pin of each pair is implied by the pin plan in
:doc:`pins`.

Ports
-----

The LVDS inputs are the 2.5 V LVDS25 standard of the requirements, which the
ECP5 constraint syntax names ``LVDS``. They use the device's 100 ohm input
termination.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - I/O standard
     - Bank
     - Function
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS33
     - 0
     - 25 MHz oscillator, PLL reference
   * - ``rst_n``
     - 1
     - in
     - LVCMOS33
     - 0
     - Board reset, low active
   * - ``spi_sclk``
     - 1
     - in
     - LVCMOS33
     - 1
     - SPI clock, mode 0
   * - ``spi_cs_n``
     - 1
     - in
     - LVCMOS33
     - 1
     - SPI chip select, low active
   * - ``spi_mosi``
     - 1
     - in
     - LVCMOS33
     - 1
     - SPI data from the host
   * - ``spi_miso``
     - 1
     - out
     - LVCMOS33
     - 1
     - SPI data to the host
   * - ``tick_in``
     - 1
     - in
     - LVCMOS33
     - 1
     - External tick, rising edge
   * - ``irq_n``
     - 1
     - out
     - LVCMOS33
     - 1
     - Interrupt, low while an enabled sticky error is set
   * - ``link_clk_p``
     - 4
     - in
     - LVDS
     - 7, 2
     - Forwarded 250 MHz DDR clock of each subcarrier
   * - ``link_data_p``
     - 16
     - in
     - LVDS
     - 7, 2
     - Data lane ``4s + k`` of subcarrier ``s``, 500 Mb/s
   * - ``out_clk_p``
     - 1
     - out
     - SSTL15D_I
     - 6
     - Forwarded 140 MHz bus clock
   * - ``out_data``
     - 64
     - out
     - SSTL15_I
     - 6, 3
     - Bus data, bits 31:0 in bank 6 and 63:32 in bank 3
   * - ``out_valid``
     - 1
     - out
     - SSTL15_I
     - 6
     - Beat present
   * - ``out_sc``
     - 2
     - out
     - SSTL15_I
     - 6
     - Subcarrier of the beat
   * - ``out_sof``
     - 1
     - out
     - SSTL15_I
     - 3
     - First payload beat of a frame
   * - ``out_eof``
     - 1
     - out
     - SSTL15_I
     - 3
     - Last payload beat of a frame
   * - ``out_err``
     - 1
     - out
     - SSTL15_I
     - 3
     - With ``out_eof``, the frame is damaged

Output bus
----------

Every bus output is registered in its I/O cell on the rising edge of
``out_clk``. ``out_clk_p`` is forwarded through an ODDRX1F with its data
inputs set to 0 then 1, so the pin clock rises half a period after the data
changes and the receiver samples on the rising edge of ``out_clk_p``. Ahead of
the I/O cell each output has a launch register whose only load is that cell,
so it can be placed next to its bank. A beat reaches the pins five ``out_clk``
cycles after the scheduler's read of its FIFO.

A beat holds four symbol times of one subcarrier, with the layout given in the
specification. ``out_sc``, ``out_sof``, ``out_eof`` and ``out_err`` are valid
only with ``out_valid``. Each frame of a subcarrier is a run of
``(L - 48) / 4`` beats from ``out_sof`` to ``out_eof``, interleaved with the
other subcarriers' beats. A frame ended by a squelch is shorter and always
carries ``out_err`` on its ``out_eof`` beat. ``out_err`` is 0 on every beat
without ``out_eof``. A core or ``out_clk`` reset empties the output FIFOs, so a
frame in progress then ends without ``out_eof``, and the subcarrier's next
``out_sof`` starts a new frame.

The timing budget of the bus at 140 MHz, with the assumed board and receiver
figures, is in :doc:`io_timing` (section Output bus).

SSTL15_I drives a 1.5 V swing with ``VOH`` at least ``VTT + 0.175`` V and
``VOL`` at most ``VTT - 0.175`` V into a 50 ohm load to ``VTT`` = 0.75 V. An
HSTL15 class I receiver with ``VREF`` = 0.75 V needs ``VIH`` of
``VREF + 0.1`` V and ``VIL`` of ``VREF - 0.1`` V, so each level has 75 mV of
margin with the standard termination.

SPI
---

The host is the SPI master in mode 0 (``spi_sclk`` idles low, data is sampled
on the rising edge and changed on the falling edge). A transfer starts with
``spi_cs_n`` falling and sends its bits most significant first.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bits from the host
     - Bits to the host
   * - Write
     - ``0``, 15-bit address, 32 data bits
     - none
   * - Read
     - ``1``, 15-bit address, 8 dummy bits
     - 32 data bits after the dummy bits

A write takes effect after its 48th bit when ``spi_cs_n`` is still low.
Clocks after the 48th bit of a write or the 56th of a read are ignored.
``spi_miso`` is driven at all times and is 1 outside the data bits. The SPI
pins are sampled in ``core_clk`` through two flip-flops, so each ``spi_sclk``
level, and the time ``spi_cs_n`` is high between transfers, must last at
least 4 core cycles (30.8 ns). With the assumed figures of the I/O budget
(:doc:`io_timing`) the highest ``spi_sclk`` rate is about 11 MHz, set by the
MISO setup of a read, and the design goal is 10 MHz. The MISO delay from the falling ``spi_sclk`` edge is at
most 3 core cycles plus the pad delay, 30 ns, which leaves 20 ns of the 50 ns
half period at 10 MHz for the board and the host's setup.

A read is served from the 16th bit on. Register and counter values are ready
7 core cycles after the slave has taken that bit, and snapshot words after 18.
The 8 dummy bits last at least 64 core cycles at the highest ``spi_sclk``
rate, so every read is ready before its first data bit.

A transfer cut short by ``spi_cs_n`` rising, with fewer than 48 clocks for a
write or 56 for a read, has no effect. A cut write changes no register and a
cut read has no side effect. ``spi_miso`` returns to 1 within 3 core cycles of
``spi_cs_n`` rising, and the next transfer is served in full.

Ports in reset
--------------

A domain leaves reset on the third rising edge of its own clock after its
reset request falls (see :doc:`clocks_resets`). In the core domain every unit
leaves it on the fourth edge, from a copy of the synchronized reset. While the
logic behind a port is in reset, the port behaves as below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Logic behind it
     - While that logic is in reset
   * - SPI
     - Core
     - A transfer whose ``spi_cs_n`` falls two or more core cycles before
       the core leaves reset is ignored whole. A read returns all ones and a
       write has no effect, and ``spi_miso`` is 1. A transfer whose
       ``spi_cs_n`` falls in the first core cycle after the release, or
       later, is served.
   * - Output bus
     - ``out_clk``
     - ``out_valid`` is 0 from configuration, and from the second ``out_clk``
       cycle after the reset request rises, until the domain leaves reset. No subcarrier commits
       meanwhile, and a subcarrier that is reading drops its beats.
   * - Data lanes of subcarrier ``s``
     - Link domain ``s``
     - Nothing is written into the skew buffers, no report is sent, and a
       snapshot start is not captured, so the done bit stays clear.
   * - Data lane ``4s + k``
     - Lane tracker
     - The tracker ignores its input and sends no report. The lane stays out
       of lock, and while the lane is enabled its subcarrier does not commit.
       A committed subcarrier squelches at once with no lane charged.
   * - ``tick_in``
     - Pin reset
     - After a pin reset an edge is taken only 16,384 core cycles after the
       core domain leaves the pin reset, which at power-up follows the lock of
       the core PLL, as after any tick.
   * - ``irq_n``
     - Pin reset
     - High.

Interrupt
---------

``irq_n`` is low while ``CONTROL.irq_enable`` is set and any sticky bit of
``LANE_STATUS`` is set in any lane, and high otherwise. It is a ``core_clk``
register, updated one cycle after the sticky bits or ``CONTROL.irq_enable``
change. The sticky bits are set
by the events below and cleared by writing 1 to them. A new event wins over a
clear in the same cycle.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``overflow``
     - An overflow is charged to the lane
   * - ``mismatch``
     - A mismatch is charged to the lane
   * - ``lock_lost``
     - The lane's report in the arbiter goes from locked to not locked. A
       loss of lock does this, and so does the clearing of the report by a
       link reset, a clock loss or a lane reset. A core reset clears the
       reports without setting the bit
   * - ``slip``
     - A report with a slip arrives in the core

.. list-table::
   :header-rows: 1

   * - Reset alone
     - ``irq_n``
   * - Pin
     - High. The sticky bits and ``CONTROL.irq_enable`` are cleared
   * - Core, ``out_clk``
     - Unchanged
   * - Link of subcarrier ``s``
     - Low when enabled, because ``lock_lost`` is set in every lane of the
       subcarrier that was locked
   * - Lane
     - Low when enabled and the lane was locked, through ``lock_lost``

Register map
------------

Addresses are word addresses. A read of an unmapped address returns 0 and a
write to it is ignored. Access types are RW (read and write), RO (read only),
W1 (write 1 for an action, reads 0) and W1C (sticky, write 1 to clear).
Configuration registers are reset by the reset pin only.

.. include:: registers.rst

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write of ``LANE_CONTROL.disable`` while its subcarrier commits
     - The commit completes with the old mask, and the mask change then
       squelches and recommits the subcarrier.
   * - Host write of ``FRAME_LENGTH`` or ``THRESHOLDS`` in lock
     - A new frame length squelches every committed subcarrier at once with
       no lane charged and restarts every tracker within 400 ns, without
       waiting for the end of its frame. New thresholds alone apply from the
       next frame boundary of each lane.
   * - ``FRAME_LENGTH`` write while a subcarrier commits
     - The length change wins. A commit check in progress is abandoned, and
       a commit made on the cycle of the write is squelched at once, so no
       frame of the old length starts after the write.
   * - ``FRAME_LENGTH`` write and a tracker report of the old length in its
       crossing
     - The report carries the old generation and the arbiter drops it.
   * - Host write to a subcarrier whose clock is lost or whose link or lane
       reset is held
     - The write lands in the register file at once. The link domain, or the
       lane, takes the whole current configuration set when it leaves reset,
       before its trackers search, so a new frame length applies from its
       first search.
   * - ``SNAPSHOT.start`` during a clock loss
     - The subcarriers with a clock capture and set their done bits. The
       subcarrier in reset neither captures nor sets its done bit.
   * - ``SNAPSHOT.start`` during a capture
     - The capture restarts and the done bits clear.
   * - Counter or check word read during its latch
     - The read returns either the old or the new value whole. The order is
       free.
   * - W1C write and a new error on the same cycle
     - The new error wins and the bit stays set.
   * - Two enabled lanes of a subcarrier report the same ID
     - No commit. The subcarrier waits until the IDs are distinct.
   * - Tick arriving at a lane while it is out of lock
     - The lane closes no interval and latches no check word for it.
   * - ``START.arm`` while a subcarrier is running
     - The running subcarrier is not affected.
   * - ``LANE_CONTROL.lane_reset`` of an enabled lane while its subcarrier
       checks for a commit, commits or is committed
     - A check in progress is abandoned and no commit is made while the bit
       is set. A commit that has already been made completes, and the
       subcarrier then squelches at once with no lane charged, as a
       committed subcarrier does. It recommits only from reports that the
       lane raises after the reset.
   * - ``CONTROL.out_reset`` while a subcarrier waits for its lane map
     - The subcarrier squelches at once with no lane charged and commits
       again after the output side has left reset.
   * - A core reset that asserts during an SPI transfer
     - The rest of the transfer is ignored, as for a cut transfer. A write
       whose 48th bit came before the reset has taken effect.
