Apurimac-EJS interface
======================

The chip talks to the board on three links. Pixels of the camera section
arrive on a source-synchronous link, the valve state leaves on eight serial
lanes with a forwarded clock and a latch strobe, and software reaches the
registers through a serial ring shared by all section chips. A line strobe,
``sect_sync``, sets the line period. This document gives what you see at the
pins and registers. Internal units, budgets and resets are derived in the
specification (Apurimac-EJS specification).

Ports
-----

Every signal port has its own pad cell. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. Every budget below holds at the pins: input
and output delays count from the named clock's rising edge at its own pin,
not from the clock's arrival at the registers. Board drivers are taken as
``sg13g2_buf_4``, and every output drives 10 pF. Clock uncertainty is 0.2 ns
for setup and 50 ps for hold.

The output pads drive the board's 10 pF within their delay tables, and their
timing is taken from those tables. The slew and capacitance limits in the
pads' Liberty lie below any board load, so they are not applied to the pads.

.. list-table::
   :header-rows: 1
   :widths: 20 7 14 59

   * - Port
     - Dir
     - Clock
     - Function and timing
   * - ``clk_core``
     - in
     - 
     - Core clock, 6.998 ns. In shift mode it is ``scan_clk``, 40 ns.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low.
   * - ``test_mode``
     - in
     - static
     - 0 for ``func``, 1 for ``shift``.
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Scan shift enable. Hold it at 0 in ``func``.
   * - ``sect_sync``
     - in
     - async
     - Line strobe, rising edge per line. Keep it high and low for at least
       3 core cycles (21 ns) each.
   * - ``pix_clk``
     - in
     - 
     - Pixel link clock, 10 ns, running whenever ``rst_n`` is high.
   * - ``pix_sol``
     - in
     - ``pix_clk``
     - First beat of a line. Valid 0.5 to 4.5 ns after the edge.
   * - ``pix_valid``
     - in
     - ``pix_clk``
     - Beat strobe. Valid 0.5 to 4.5 ns after the edge.
   * - ``pix_data[7:0]``
     - in
     - ``pix_clk``
     - Four 2-bit class codes. Valid 0.5 to 4.5 ns after the edge. Bits
       [3:0] are the scan inputs in shift mode.
   * - ``ring_clk``
     - in
     - 
     - Ring clock, 40 ns.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low.
   * - ``ring_in_frame``
     - in
     - ``ring_clk``
     - Frame strobe from the previous chip. Valid 2 to 16 ns after the edge.
   * - ``ring_in_data``
     - in
     - ``ring_clk``
     - Frame bit. Valid 2 to 16 ns after the edge.
   * - ``ring_out_frame``
     - out
     - ``ring_clk``
     - Frame strobe to the next chip. Valid 12 ns after the ``ring_clk``
       edge at the pins.
   * - ``ring_out_data``
     - out
     - ``ring_clk``
     - Frame bit. Valid 12 ns after the ``ring_clk`` edge at the pins.
   * - ``valve_clk``
     - out
     - 
     - Forwarded ``valve_div``, ``clk_core``/4, 27.992 ns.
   * - ``valve_data[7:0]``
     - out
     - ``valve_clk``
     - Valve lanes. Within +-3 ns of ``valve_clk`` at the pins. Bits [3:0]
       are the scan outputs in shift mode.
   * - ``valve_latch``
     - out
     - ``valve_clk``
     - Latch strobe. Within +-3 ns of ``valve_clk`` at the pins.
   * - ``fault``
     - out
     - ``clk_core``
     - Fault summary, active high, registered. For asynchronous use.

In shift mode the four scan inputs are sampled and the four scan outputs
launched on ``scan_clk``. No board budget is set for them.

Pixel link
----------

The chip samples ``pix_sol``, ``pix_valid`` and ``pix_data`` on rising edges
of ``pix_clk``. A cycle with ``pix_valid`` = 1 is a beat. Beat *b* carries
pixels 4 *b* to 4 *b* + 3, pixel 4 *b* + *i* in ``pix_data[2i+1:2i]``. A line
has 512 beats, or 2,048 pixels, and pixel *x* lies under valve *x*>>3.

.. list-table::
   :header-rows: 1

   * - Class code
     - Meaning
   * - 0
     - background
   * - 1, 2, 3
     - product classes 1 to 3

``pix_sol`` = 1 marks beat 0 of a line and is looked at only in a beat. The
chip numbers the beats from 0 at ``pix_sol``. It drops beats before the first
``pix_sol`` after any reset, beats numbered above 511, and beats that find its
128-entry FIFO full. A ``pix_sol`` in mid-line starts a new line, and the
rest of the old line counts as lost. Gaps between beats are allowed, and a
dropped beat reads as background without moving any later pixel.

Each line must start after the ``sect_sync`` edge of its line period and end
before the next edge. Send the first beat at least 50 ns after the edge,
because the line takes its number from a line count that is updated up to
4 core cycles (28 ns) after the edge. A line that starts late leaves less of
its period for its closes: with the first beat within 300 ns of the edge,
every close of a line of 16 objects of 16 columns falls within the line
period. A line on which 255 small objects close does not fit at present, and
its last closes fall into the next period (specification, section Worst
line).

The chip keeps up with any line within the run-density envelope of the
specification (section Pixel FIFO depth and the run-density envelope). A line
with many runs packed into its start can overflow the FIFO, with the lost
beats counted. Behind a line whose work runs past the next strobe, the chip
trades labels for beats at the FIFO's backlog limit: the runs then take label
255 and the objects they touch are not ejected (specification, section
Pixel FIFO depth and the run-density envelope, Lines behind a late line).

The link may send no line for any number of line periods. An object closes
when a later line shows that it has ended, at the latest at the end of the
line after its last one. An object that closes 1,024 or more line strobes
after the first beat of its own last line is stale. It is decided as usual,
and every window it sends is late (section Valve queues). A line that reaches
the chip 1,024 or more strobes after the first beat of the line before it
does not continue that line's objects, even when its number reads as the
next one modulo 2,048. A line that stopped short or was cut by
``CONTROL.pix_reset`` stays open over a pause until the next beat 0, and the
strobes of the pause count for it and for the objects that wait for its end.

Line strobe
-----------

Every rising edge of ``sect_sync`` starts a line period. The chip
synchronizes it, increments its line count ``line_now`` (reset to 0 by
``rst_n`` only, modulo 2,048) and starts the valve scan of the new line. The
synchronizer and its edge register reset to 0. If ``sect_sync`` is high when
``rst_n`` is released, the chip takes it as a rising edge a few core cycles
later: ``line_now`` becomes 1 and a line period starts, whose frame is all-off
because the pipeline is still clearing. To avoid that extra line, keep
``sect_sync`` low while you release ``rst_n``. A pixel line is numbered with
``line_now`` at the moment its first beat is accepted.

The shortest line period is 10 us, the 1,428 core cycles on which the
specification's budgets rest. With it every period has its frame and every
budget holds. Shorter periods are not supported. Strobes closer together still
advance ``line_now`` by one each, but a period can then have no frame of its
own, and the budgets do not hold.

Valve link
----------

Once per line period the chip sends one frame with the state of its 256
valves, 1 for a firing valve.

1. Lane *k* (``valve_data[k]``) carries valves 32 *k* + 31 down to 32 *k*,
   one per ``valve_clk`` cycle, for 32 cycles.
2. ``valve_latch`` is 1 for the following cycle, with the lanes at 0.
3. Between frames, lanes and latch are 0.

Lanes and latch change on the rising edge of ``valve_clk`` and you sample
them on its falling edge, half a period (14 ns) later. A frame takes 33 cycles
(924 ns). It follows the scan of the line, and its latch comes about 650 to
1,160 core cycles (4.5 to 8.1 us) after the ``sect_sync`` edge, depending on
the inserts that precede the scan (estimate). A new frame starts only after
the previous one's latch. A frame is all-off while ``CONTROL.valve_enable`` is
0, while the pipeline is in reset or clearing, and while
``CONTROL.pix_reset`` is 1. In those states a frame is still sent every line
period. While the pipeline is in reset or clearing no scan runs, and the
frame is sent 512 core cycles after the line strobe, at the usual point of
the line. The one exception is a pipeline reset that asserts while the scan
of a line is running. The scan is then cut, and that line period has no
frame and no latch (section Simultaneous requests). ``valve_clk`` is low
while the core is in reset. In func mode, when ``rst_n`` rises a setup time
or more ahead of a rising ``clk_core`` edge, ``valve_clk`` first rises at the
fourth rising edge after the release and then at every fourth edge
(specification, section Resets and modes).

While ``valve_enable`` is 0 the scan still reads and pops the queues. A
valve's bit in a frame carries its scanned state only if ``valve_enable``
stayed 1, ``pix_reset`` 0 and the pipeline out of reset and clearing from the
scan's read of that valve until the bit was sent. Otherwise the bit is 0. A
frame scanned or sent across such a change therefore carries 0 for every
valve scanned or sent while frames were disabled, and for every valve scanned
before the change and sent after it. A pipeline reset during the scan still
cuts the frame, as stated above.

Register ring
-------------

Ring frames
~~~~~~~~~~~

A frame is exactly 48 bits, MSB first, one bit per ``ring_clk`` cycle, with
the frame strobe at 1 on every bit. Any other length is discarded and not
forwarded.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:44]
     - hop
   * - [43]
     - write (1) or read (0)
   * - [42]
     - served
   * - [41:40]
     - 0
   * - [39:32]
     - register address
   * - [31:0]
     - data

Between frames, ``ring_out_frame`` and ``ring_out_data`` are 0.

When hop is 0 and served is 0, the chip does the access and sets served. A
write loads the register from the data field. A served write leaves with its
data field unchanged. A read replaces the data field by the register's value.
Otherwise the chip decrements hop if it is not 0, and forwards the frame
unchanged in all other fields. The first bit of the frame leaves on
``ring_out_frame`` and ``ring_out_data`` within 12 ``ring_clk`` cycles of its
last bit in. Between the last bit of a frame and the first bit of the next,
leave at least 16 idle ``ring_clk`` cycles.

Inside the chip the access crosses to the core clock by a four-phase request
and acknowledge handshake with two-stage synchronizers each way. Address,
data and direction are held while the request is up, and the read data while
the acknowledge is up. One access is in flight at a time.

While ``ring_rst_n`` or ``rst_n`` holds the ring domain in reset,
``ring_out_frame`` is 0 and the inputs are ignored. A frame that began before
the reset ended is ignored until ``ring_in_frame`` falls. An access in
flight when the ring reset asserts may be done or not, and its frame is lost.
To avoid an unknown write, do not assert ``ring_rst_n`` within 12 ``ring_clk``
cycles after the last bit of a frame that writes this chip.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes, and
unlisted bits read 0. The register file is reset by ``rst_n`` only, so the
ring, pixel and pipeline resets keep every register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 13 11 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x454A5301
     - chip identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x4
     - [0] ``pix_reset``, [1] ``pipe_reset``, [2] ``valve_enable``
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``pipe_clearing`` (RO). Sticky, write 1 to clear: [8]
       ``beat_lost``, [9] ``run_overflow``, [10] ``label_exhausted``,
       [11] ``window_overflow``, [12] ``oversize``, [13] ``late_window``
   * - 0x03
     - ``FAULT_MASK``
     - RW
     - 0x3F00
     - [13:8] enables of ``STATUS[13:8]`` on ``fault``
   * - 0x04
     - ``EJECT_DELAY``
     - RW
     - 300
     - [10:0] lines from object to window (use 256 + lead to 770 - lag)
   * - 0x05
     - ``AREA_MIN``
     - RW
     - 1
     - [15:0] pixels
   * - 0x06
     - ``AREA_MAX``
     - RW
     - 0xFFFF
     - [15:0] pixels
   * - 0x07
     - ``ASPECT_MAX``
     - RW
     - 0
     - [3:0], 0 disables the test
   * - 0x08
     - ``SHARE``
     - RW
     - 0
     - [1:0] ``SHARE_CLASS`` (0 disables), [15:8] ``SHARE_MIN`` in 1/256
   * - 0x0A
     - ``VALVE_TIMING`` (release 1.5)
     - RW
     - 0
     - [2:0] lead, [10:8] lag, in lines
   * - 0x10
     - ``LINE_COUNT``
     - RO
     - 0
     - [10:0] ``line_now``
   * - 0x11
     - ``OBJECTS_CLOSED``
     - RO
     - 0
     - [15:0] closes, label 255 excluded
   * - 0x12
     - ``OBJECTS_EJECTED``
     - RO
     - 0
     - [15:0] objects whose windows were sent
   * - 0x13
     - ``WINDOWS_WRITTEN``
     - RO
     - 0
     - [15:0] windows written into a queue, merged ones included
   * - 0x14
     - ``BEATS_LOST``
     - RO
     - 0
     - [15:0] beats
   * - 0x15
     - ``RUNS_DROPPED``
     - RO
     - 0
     - [15:0] runs past the 256th of a line, in the beats taken
   * - 0x16
     - ``LABEL_EXHAUST``
     - RO
     - 0
     - [15:0] runs given label 255
   * - 0x17
     - ``WINDOWS_DROPPED``
     - RO
     - 0
     - [15:0] ninth windows, and windows of objects dropped by the window
       budget or given up at the backlog limit
   * - 0x18
     - ``OVERSIZE_COUNT``
     - RO
     - 0
     - [15:0] oversize objects, label 255 excluded (its record is not
       tested)
   * - 0x19
     - ``LATE_WINDOWS``
     - RO
     - 0
     - [15:0] windows ending before ``line_now`` at insert, and windows of
       stale objects
   * - 0x20
     - ``LINE_BUSY_MAX``
     - RO, write clears 0x20 to 0x24
     - 0
     - [11:0] cycles
   * - 0x21
     - ``LINE_ELAPSED_MAX``
     - RO
     - 0
     - [11:0] cycles
   * - 0x22
     - ``CLOSE_LATENCY_MAX``
     - RO
     - 0
     - [7:0] cycles
   * - 0x23
     - ``CLOSE_WAIT_MAX``
     - RO
     - 0
     - [11:0] cycles
   * - 0x24
     - ``QUEUE_RMW_MAX``
     - RO
     - 0
     - [3:0] cycles

Release 1.4 has no ``VALVE_TIMING``. It reads 0 at 0x0A and ignores writes
there, as at any unlisted address.

Counters 0x11 to 0x19 are 16 bits and stop at 65,535. A write of any data to
0x20 clears all five worst figures. ``fault`` is the OR of
``STATUS[13:8] & FAULT_MASK[13:8]``, registered, so it follows a status
change by one core cycle. In shift mode the two reset bits of ``CONTROL``
reset nothing, but ``pix_reset`` = 1 still makes every valve frame all-off.

The worst figures hold the largest value seen since they were cleared.
Every line is reported once, in line order, and each report updates the
worst figures as it goes out. A line whose closes are still being issued
when the next line ends is reported at that line end, with ``LINE_BUSY`` as
it stands. The next line ends that soon when an early ``pix_sol`` cuts it
short, or when its runs hold the pixel FIFO at 48 beats or more long enough
to stall the closes. The next line and the lines after it are then reported
by the same rule (specification, section Worst line). Every line counts ``LINE_ELAPSED``
from the strobe of the period whose ``line_now`` it was numbered with, also
when its first run reaches the labeler after later strobes. A line that ends only at a later
line's first beat, because it has fewer than 512 beats or was cut by a pixel
reset, therefore reads more than one line period. ``LINE_BUSY``,
``LINE_ELAPSED`` and ``CLOSE_WAIT`` stop at 4,095 and ``CLOSE_LATENCY`` at
255, and a line or close held for any length of time, over any pause of the
link, reads 4,095.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Measured
   * - ``LINE_BUSY``
     - From a line's first accepted beat until the labeler and the
       accumulator have finished its runs and merges, less the cycles before
       the line-end token in which the extractor waited for a beat. Closes
       are not counted.
   * - ``LINE_ELAPSED``
     - From the ``line_tick`` of a line's period until the labeler has
       finished the line, the closes that its walk found have been taken by
       the decision, and the decision and insert path is idle or already
       works on closes of the next line's walk
   * - ``CLOSE_LATENCY``
     - From the labeler's issue of a close until the write-back of its
       object's last window, the wait behind earlier closes included
   * - ``CLOSE_WAIT``
     - From the walk finding a close until the labeler issues it, counted
       for closes that wait in a close map from the first close the map
       took for that walk, or for the older walk when the closes of two
       walks were given up together
   * - ``QUEUE_RMW``
     - From a queue operation's read to its write-back, sampled only by an
       operation that writes back: an insert that is not late, or a scan
       that pops

Decision and windows
--------------------

For each closed object the decision computes:

* area = ``count1`` + ``count2`` + ``count3``
* width = ``x_span`` + 1
* height = ((``y_last`` mod 256) - ``y_first8``) mod 256 + 1
* ``y_first`` = ``y_last`` - (height - 1)

It ejects the object when every test passes:

* the object does not hold label 255 and is not oversize,
* ``AREA_MIN`` <= area <= ``AREA_MAX``,
* ``ASPECT_MAX`` = 0, or width <= ``ASPECT_MAX`` x height and
  height <= ``ASPECT_MAX`` x width,
* ``SHARE_CLASS`` = 0, or count[``SHARE_CLASS``] x 256 >= ``SHARE_MIN`` x area.

The tests use ``AREA_MIN``, ``AREA_MAX``, ``ASPECT_MAX`` and ``SHARE`` as
they stand in the cycle of the decision. ``EJECT_DELAY`` and
``VALVE_TIMING`` are taken earlier, in the cycle in which the decision loads
the object's close record (section Simultaneous requests).

An ejected object gives one window per valve *v* from ``x_min``>>3 to
(``x_min`` + ``x_span``)>>3, in increasing *v*:

* start = ``y_first`` + ((``first8``\ (*v*) - ``y_first8``) mod 256) +
  ``EJECT_DELAY`` - lead
* end = ``y_first`` + ((``last8``\ (*v*) - ``y_first8``) mod 256) +
  ``EJECT_DELAY`` + lag

Lead and lag are the fields of ``VALVE_TIMING``. They are 0 at its reset
value and in release 1.4, which has no such register. Line arithmetic is
modulo 2,048, and each bound wraps on its own. At most 256 windows are
accepted between two line strobes. An object whose windows would pass that
number is dropped whole.

An object takes ``EJECT_DELAY`` and ``VALVE_TIMING`` once, in the cycle in
which the decision loads its close record, and every window of the object
uses those values. The queue receives the widened window, so the late test,
the merge and the scan below all act on it. A write to ``VALVE_TIMING``
changes no window that is already queued.

Across the resets, ``VALVE_TIMING`` and the windows behave as follows:

* ``rst_n`` sets ``VALVE_TIMING`` to 0 and clears every queue. Windows are
  not widened until you write the register again.
* ``CONTROL.pipe_reset`` keeps ``VALVE_TIMING`` and discards every queued
  window, widened or not, together with the object being decided.
* ``CONTROL.pix_reset`` and ``ring_rst_n`` keep ``VALVE_TIMING`` and the
  queued windows. While ``CONTROL.pix_reset`` is 1 the scan still reads and
  pops the queued windows on their lines, but every frame is all-off.
* An object that closes after any of these resets takes ``VALVE_TIMING`` as
  it stands in the cycle of its own record load.

Valve queues
------------

Each valve holds up to eight windows, in order of start relative to
``line_now``. Relative position is rel(*x*) = (*x* - ``line_now``) as a
signed 11-bit number.

* Insert of *W*, the widened window: if rel(*W*.end) < 0, or *W* comes from a
  stale object (section Pixel link), *W* is late and dropped. Otherwise every
  queued *X* with rel(*X*.start) <= rel(*W*.end) + 1 and rel(*W*.start) <=
  rel(*X*.end) + 1 merges into *W* (earliest start, latest end). If *W* has a
  lead or a lag other than 0 and the start of the result lies before
  ``line_now``, the start becomes ``line_now`` (release 1.5). If nine windows
  remain, the one with the latest start is dropped.
* Scan of line ``line_now``: the valve is on when the head is valid,
  rel(head.start) <= 0 and rel(head.end) >= 0. A valid head with
  rel(head.end) <= 0 is then popped.

A valve whose windows keep merging can hold one window whose start falls
further behind ``line_now`` with every line. Once it lies more than 1,024
lines behind, rel(start) wraps to a line ahead. The valve then stops firing
until newer windows reach the head, and no counter or ``STATUS`` bit records
it.
This is a limit of release 1.4 and of release 1.5 with lead and lag at 0,
reached when unconnected objects follow each other under one valve with no
free line between them for more than 1,024 lines. With a lead or a lag the
start is held at ``line_now`` as above, which changes no frame, because the
lines before ``line_now`` have been scanned already.

Simultaneous requests
---------------------

Every register, counter and queue word is updated at most once per core
cycle, so requests that meet on it are resolved in a fixed way. A ring
access occupies one core cycle in the register file. A write takes effect
from the next cycle, and a read returns the value that the register holds in
the access cycle. The table gives the outcome of each case and the testbench
run (``+test=`` name) that shows it. The testbench judges every run at the
pins, by register reads over the ring and by the valve frames. Where the run
is marked "cycle", you can also run ``make collide-probes``, which binds a
probe module into the core for the collide run. It fails unless the two
requests met in one core cycle and the register held the exact value that
the table gives in the cycle after.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Testbench run
   * - Ring write to a counter (0x11 to 0x19) in the cycle of its increment
     - The counters are read-only. The write is ignored and the increment
       is kept.
     - ``collide``, cycle
   * - W1C write to ``STATUS`` and an event on the same bit in one cycle
     - The event wins and the bit stays set. Other bits written with 1 are
       cleared.
     - ``collide``, cycle
   * - Ring read of a counter or ``LINE_COUNT`` in a cycle in which it
       counts
     - The read returns the count before that cycle's increment. Every bit
       is taken from one register in one core cycle, so a read is never
       torn.
     - ``collide``, cycle
   * - Two increments of one counter in one cycle
     - Both are added, up to 65,535. Only ``WINDOWS_DROPPED`` has two
       sources: a budget drop of *n* windows and a ninth window in one
       cycle add *n* + 1.
     - ``collide``, cycle
   * - Write to 0x20 and a new figure in one cycle
     - A figure with a new sample in that cycle keeps the sample as its
       maximum, and the other figures are cleared to 0.
     - ``collide``, cycle
   * - Write to ``AREA_MIN``, ``AREA_MAX``, ``ASPECT_MAX`` or ``SHARE``
       while the objects of a line are decided
     - Each object is judged with the values of its decision cycle, so an
       object decided in the access cycle still uses the old values. Every
       window of an object follows the one decision.
     - ``collide``, cycle
   * - Write to ``EJECT_DELAY`` while the objects of a line are decided
     - Each object takes ``EJECT_DELAY`` once, in the cycle in which the
       decision loads its close record, and all its windows use that value.
       The record is loaded as soon as the object before it is decided,
       which can be up to 2 cycles per window of that object ahead of its
       own decision, so an object can combine the old ``EJECT_DELAY`` with
       new limits. Queued windows keep their lines.
     - ``collide``, cycle
   * - Write to ``VALVE_TIMING`` while the objects of a line are decided
       (release 1.5)
     - Each object takes ``VALVE_TIMING`` with ``EJECT_DELAY``, in the
       cycle in which the decision loads its close record. An object whose
       record is loaded in the access cycle of the write takes the old value,
       and every object loaded from the next cycle on takes the new one.
       A write in the cycle in which the walk finds a close, or in which the
       labeler issues it, always reaches that object, because its record is
       loaded 3 or more cycles after the issue. Every window of an object
       follows the one value, and queued windows keep their lines.
     - ``valve_collide`` (release 1.5), cycle, with the probes of that run
   * - Write to ``CONTROL.valve_enable`` or ``FAULT_MASK``
     - ``valve_enable`` = 0 clears the valve state at once, so the next frame
       is all-off. ``FAULT_MASK`` reaches ``fault`` one cycle after the
       write.
     - ``ring``
   * - Ring frame while ``rst_n`` is low
     - ``rst_n`` also resets the ring domain, so the frame is neither served
       nor forwarded and ``ring_out_frame`` stays 0. When ``rst_n`` rises,
       the core leaves reset after 2 core cycles and the ring domain after
       2 ``ring_clk`` cycles, so no access reaches a core in reset.
     - ``collide``
   * - Ring frame during a ring reset
     - Ignored and not forwarded.
     - ``resets``
   * - Ring access during a pixel or pipeline reset
     - Served normally. ``STATUS.pipe_clearing`` reads 1 during a pipeline
       reset.
     - ``collide``, ``resets``
   * - ``CONTROL.pix_reset`` written while a line is in flight
     - The beats in the FIFO and the rest of the line are dropped, and every
       line sent while the bit is 1 is dropped without count. The cut line
       stays open in the pipeline until the first beat 0 after the release.
       That beat ends it and counts its missing tail (511 less the last beat
       taken) in ``BEATS_LOST``, and only then do its objects close.
     - ``collide``, cycle, and ``resets``
   * - ``CONTROL.pipe_reset`` written while a line is in flight
     - The line's objects and every queued window are lost without count.
       Counters, sticky bits and ``line_now`` keep their values. Beats are
       taken again from the first beat 0 after the 256 clearing cycles. If
       the valve scan of the line is still running (up to about 512 core
       cycles after the line strobe), it is cut and no frame is sent in that
       line period.
     - ``collide``, cycle
   * - Beat while the pipeline is not ready
     - Dropped, without count.
     - ``resets``
   * - Line strobe while the pipeline is not ready
     - ``line_now`` counts, no scan runs, and an all-off frame is sent 512
       core cycles after the strobe. A scan runs again from the first strobe
       after the clearing has ended.
     - ``resets``
   * - Insert and scan on one valve
     - The queue engine serves operations in the order of their reads, and
       each sees the result of every earlier one, written or still in flight
       (forwarding). If the insert's read comes before the scan's read of
       that valve, the scan of the line sees the new window and fires the
       valve on this line when the window covers it. Otherwise the window
       takes effect from the next line's scan, and the scan's pop, if any, is
       seen by the insert. Which of the two comes first is free.
     - ``latency``
   * - Two inserts on one valve
     - Served in window order, the second sees the first.
     - ``latency``, ``queue``
   * - Insert whose window ends on the current line, after the scan passed
       its valve
     - The window is popped without firing at the next scan and is not
       counted. ``EJECT_DELAY`` >= 256 rules it out.
     - ``queue``
   * - Merge and update of one label
     - The order is free and not visible. The surviving record is the fold
       of both records and of every run of either label, whichever comes
       first. A read of a record that is being written takes the new record.
     - ``labels``
   * - Scan done while the previous frame is still shifting
     - The new frame waits for the previous latch.
     - none

First cycle after a reset
-------------------------

The specification's reset section gives the internal state. At the pins:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset ended
     - At the pins
   * - ``rst_n``
     - Registers read their reset values, ``fault`` is 0, lanes and latch
       are 0. A beat is accepted only from the next ``pix_sol`` and is
       processed from the first beat 0 after the 256 clearing cycles. A
       frame whose first bit comes in the first ``ring_clk`` cycle after the
       ring domain leaves reset is served. The first valve frame follows the
       first ``sect_sync`` edge and is all-off. A ``sect_sync`` held high
       through the release counts as that first edge (section Line strobe).
   * - ``ring_rst_n``
     - A frame whose first bit comes in the first ``ring_clk`` cycle after
       the ring domain leaves reset, two to three ``ring_clk`` cycles after
       ``ring_rst_n`` rises, is served. A frame that starts earlier is
       ignored to its end.
   * - ``CONTROL.pix_reset``
     - A beat in the first ``pix_clk`` cycle after release is kept only
       with ``pix_sol``. Frames carry the valve state again from the next
       line strobe.
   * - ``CONTROL.pipe_reset``
     - ``STATUS.pipe_clearing`` is 1 for 256 more cycles. Sticky bits,
       counters and ``fault`` are unchanged. The first frame after clearing
       is all-off because the queues are empty.
