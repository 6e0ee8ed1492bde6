Interface
=========

This note gives everything that is seen at the ports and registers of ``lsa`` (the block) and
``lsa_lane`` (the hardened lane partition), fully enough to build a testbench from. Numbers are
unsigned unless stated. A cycle is a cycle of the clock named for the port group.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``clk_hs``, ``clk_hr``
     - in
     -
     - sensor clocks, 1.0 GHz and 625 MHz, from one sensor PLL
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``rst_core_n``, ``rst_sensor_n``, ``rst_apb_n``
     - in
     - async
     - resets, active low, asserted asynchronously (see Resets)
   * - ``sensorK_data[47:0]`` (K = 0 to 7)
     - in
     - lane clock K
     - four 12-bit pixels, pixel i in bits [12i+11:12i]
   * - ``sensorK_valid``
     - in
     - lane clock K
     - a word is present; a low cycle is idle and ends a swath
   * - ``sensorK_sol``
     - in
     - lane clock K
     - marks word 0 of row 0 of a line-time
   * - ``pos_value[31:0]``
     - in
     - ``clk_core``
     - stage position, sampled once per line at line start
   * - ``out_data[63:0]``
     - out
     - ``clk_core``
     - header or data beat
   * - ``out_valid``
     - out
     - ``clk_core``
     - a beat is offered
   * - ``out_last``
     - out
     - ``clk_core``
     - last data beat of a line
   * - ``out_ready``
     - in
     - ``clk_core``
     - the receiver takes the beat; a beat moves when valid and ready are both high
   * - ``apb_*``
     - in/out
     - ``pclk``
     - APB3 slave: ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   * - ``apb_irq``
     - out
     - ``pclk``
     - OR of the enabled sticky error flags, registered on ``pclk``, within 4 ``pclk`` cycles of a
       change of a flag or of ``IRQ_EN``
   * - ``test_mode``
     - in
     - static
     - puts every flop on ``scan_clk`` and holds the lane clock muxes on their HS branch
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable, also the test enable of every functional clock gate
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in/out
     - ``scan_clk``
     - chains 0 to 15 are lanes 0 to 7 (two each, lane clock chain first), 16 and 17 the top

Each sensor group belongs to the lane of the same number. Its clock is the lane clock, which is
``clk_hs`` while ``RATE`` is 0 and ``clk_hr`` while ``RATE`` is 1.

Sensor input
------------

A line-time is eight rows of 64 words, row-major, so it lasts 512 words. Word c of a row holds
columns 4c to 4c+3 of the stripe. ``sensor_valid`` is high for every word with no gaps inside a
swath. ``sensor_sol`` is high on word 0 of row 0 of every line-time and low on every other word.

- A swath starts with a valid word that follows an idle cycle and carries ``sensor_sol``.
- A swath ends with the first idle cycle. It must end at a line-time boundary, which is when the
  next word would be word 0 of row 0.
- Software must keep ``RATE`` changes to the idle time between swaths, and at least 20 ns apart,
  counting the change that ``rst_apb_n`` makes. Two changes closer than one switch of the clock
  mux could open both of its gates. The first swath after a change must start at least 20 ns
  after the write.

The eight sensor groups carry the same swaths, with their line-time boundaries within 64 words of
one another.

Each lane checks framing from its first swath start after its ``LANE_EN`` bit is set until the
bit is cleared. A framing error is any of:

- ``sensor_sol`` on a word that is not word 0 of row 0,
- a word at word 0 of row 0 without ``sensor_sol``,
- an idle cycle at any other position than a line-time boundary,
- a valid word after an idle cycle without ``sensor_sol``, once the lane has seen a swath start
  since it was enabled.

On a framing error the lane drops the line that is not yet committed, marks every accumulator
empty, sets its sticky framing flag, and ignores its input until the next swath start. The other
lanes may still hold a committed line of that swath. The first line of the next swath that gives
lines then meets unequal tags or that old line (Line controller) and is discarded with the
alignment flag, and the lanes are aligned again after it.

Output stream
-------------

A line leaves as one header beat followed by 64 data beats. ``out_last`` is high on the 64th data
beat only. ``out_valid`` stays high and ``out_data`` stays unchanged while ``out_ready`` is low.
Beats of two lines never interleave. Data beat 0 is offered in the cycle after the header beat
moves.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - ``pos_value`` sampled at the line start
   * - [47:32]
     - line number: lines started by the line controller since ``rst_core_n``, sent or not,
       counted from 0, modulo 65,536
   * - [51:48]
     - line tag (swath parity in bit 51, line-time index in [50:48])
   * - [52]
     - drop: at least one line was discarded for lack of a free buffer slot since the previous
       header was formed (at the previous admitted line's start)
   * - [53]
     - alignment: at least one line was discarded for unequal tags since the previous header
   * - [54]
     - damaged: the previous line sent missed at least one lane word, which was replaced by zero
   * - [63:55]
     - zero

Data beat k (k = 0 to 63) holds output pixels 4k to 4k+3, pixel i in bits [16i+15:16i].

Arithmetic
----------

Per lane and pixel, with raw pixel x, calibration offset o and gain g of that pixel's column:

- corrected = min(4095, (max(x - o, 0) * g + 8192) >> 14); the gain has 14 fraction bits,
  so 1.0 is 16,384
- the line value a is the sum of the eight corrected rows, 0 to 32,760
- the product p = (a * w) >> 8, with w the sector weight of 12 bits (1.0 = 2048), 0 to 524,032

Per output pixel, over the lanes that were read for the line:

- S = the sum of p over those lanes, 0 to 4,192,256, carried in 22 bits per pixel
- out = min(65535, (S + 4) >> 3)

With every weight at 1.0 and one lane enabled, the output pixel equals that lane's line value.

TDI accumulation
----------------

Line-times are counted from 0 at the swath start. Row r of line-time t adds into accumulator
(t - r) mod 8. Row 0 opens the accumulator (writes without reading), rows 1 to 6 read, add and
write back, and row 7 reads, adds and sends the word to the line FIFO without writing back. A row
7 word is sent only if its accumulator was opened by row 0 in the current swath, so the first
seven line-times of a swath give no line. The line pushed in line-time t is tagged with the swath
parity and t mod 8.

The swath parity is 0 after ``rst_sensor_n`` and toggles at every swath start, in enabled and
disabled lanes alike, so every lane shows the same parity whatever its enable history. Once the
lane has seen a swath start since ``rst_sensor_n``, it also toggles at a word after an idle cycle
that lacks ``sensor_sol`` but comes at a line-time boundary, because the idle cycle ended a swath
there. A framing fault can still make one lane count a swath start that the others do not (an
idle cycle in place of word 511, followed by a word with ``sensor_sol``), and the line controller
realigns the parities after it (Line controller).

Line commit
-----------

Row 7's 64 words enter the FIFO as they finish. The line is committed, and becomes visible to the
core side, only when the word after row 7 carries ``sensor_sol`` at word 0 of row 0, or the input
goes idle there. The FIFO holds one line. If the write side still sees the previous line in the
FIFO when row 7 of a line that would be pushed begins, the whole new line is dropped and the
sticky overflow flag is set.

Lane enable
-----------

``LANE_EN`` bit K enables lane K. Setting it takes effect at the lane's first swath start at least
20 ns after the write. Until then the line controller waits for the lane, so a bit set during a
swath costs the other lanes' remaining lines of that swath and the first line of the next swath
that gives lines.
Clearing it takes effect at once: the lane stops reading calibration and accumulator memory,
drops its uncommitted line, marks every accumulator empty, and empties its FIFO once no line
that includes the lane is in progress. A line that has started with the lane in its mask is read
whole from the lane, whenever the bit is cleared. A disabled lane keeps its swath parity and
line-time count. The line
controller starts a line only when ``LANE_EN`` is not zero and every enabled lane has a line. A
disabled lane gets no ``rd_start`` and adds zero.

Line controller
---------------

When a line starts, the controller samples ``pos_value``, the enable mask and each enabled lane's
tag, and counts the line. Then:

- If the tags are not all equal, the line is read from every enabled lane and discarded, and the
  alignment flag is set.
- Otherwise, if neither output buffer slot is free, the line is read and discarded, and the drop
  flag is set.
- Otherwise the line is written into a free slot and sent.

A lane's line is stale once it has been available to the controller for 256 ``clk_core``
cycles, and a stale line becomes old when a line of another enabled lane becomes available after
it. Tags that include an old line count as unequal. The same line becomes available in every lane
within 64 lane clock cycles (Sensor input), at most 102.4 ns, while a line of another line-time
is committed at another line-time boundary, at least 448 lane clock cycles (448 ns) away, so an
old line is always of another swath or line-time than the line that made it old, whatever the
tags say. A line held through a swath start, whether a framing error, a short swath or a
``LANE_EN`` write kept the other lanes from giving its partners, is thus never summed with a line
of a later swath. Lines that have all waited for a lane that gives none, and meet no newer line,
are of one line-time and go on as above.

The controller takes each lane's swath parity through a flip bit of its own, and the flip bits
are cleared by ``rst_core_n`` and ``rst_sensor_n``. After a line discarded for unequal tags, the
next line whose line-time indices agree in every enabled lane, and that holds no old line, is
taken as equal. The flip bits are then set so that every enabled lane's parity equals that of the
lowest enabled lane, and the line goes on as above. The header's parity is the lowest enabled
lane's, through its flip bit. So after a framing error on one lane, the line that follows the
discard realigns the parities, usually the second line of the next swath that gives lines, or one
in the same swath when the lane has restarted a whole number of eight line-times behind the
others.

Each line controller step uses ``LANE_EN`` and ``MAP_SHIFT`` as synchronized to ``clk_core``.
``MAP_SHIFT`` is taken only when its five bits have agreed in two successive cycles, so a line
uses either the old or the new shift for all of its words.

The map row is (``pos_value`` >> ``MAP_SHIFT``) mod 32. Word k of the line takes region code
byte (k mod 8) of map entry (row * 8 + k / 8) of the active bank. The weight of sector s for that
word is region table entry (code, s) of the active bank, or zero for a code of ``REGIONS`` or more.

A lane word that does not arrive (``rd_valid`` low where the lane should deliver it) counts as
zero, the line is still completed with 64 data beats, and the next header carries the damaged
flag.

Latency: with a free slot and ``out_ready`` high, the first data beat of a line is on
``out_data`` at most 11 ``clk_core`` cycles after the cycle in which the first ``rd_start`` of
that line is high. The header beat is one cycle earlier.

Recipe bank swap
----------------

A write of 1 to ``SWAP`` bit 0 requests a swap of the map and region table banks. The swap takes
place in the first cycle in which the line controller is between lines, at once when it is idle,
and ``STATUS`` bit 24 is set until then. A request while one is pending is absorbed into it. While
it is set, writes to the shadow map and the shadow
region table are refused with ``PSLVERR`` and change nothing. Reads of the shadow banks are
served. The line controller reads only the active bank, and APB reaches only the shadow bank, so
the two never meet on one memory.

Registers
---------

APB3 on ``pclk``. Addresses are byte addresses of 32-bit words, and byte strobes are not used.
Registers marked local answer in the first access cycle. All other addresses are carried into
``clk_core`` (and on into the lane clock for a lane) by a request and acknowledge handshake, and
``apb_pready`` stays low until the answer is back. Unmapped addresses answer with ``PSLVERR``,
read data zero and no effect. Reserved bits read as zero and ignore writes. Writes to read-only
registers are ignored and answered normally.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R, local
     - [31:24] 0x4C, [23:16] 0x53, [15:8] ``REGIONS``, [7:0] 0x01
   * - 0x0004
     - ``LANE_EN``
     - RW, local
     - [7:0] lane enables, reset 0
   * - 0x0008
     - ``RATE``
     - RW, local
     - [0] lane clock: 0 HS, 1 HR, reset 0
   * - 0x000C
     - ``MAP_SHIFT``
     - RW, local
     - [4:0] right shift of ``pos_value`` for the map row, reset 0
   * - 0x0010
     - ``IRQ_EN``
     - RW, local
     - [0] alignment, [1] drop, [2] damaged, [3] any lane framing, [4] any lane overflow, reset 0
   * - 0x0014
     - ``STATUS``
     - R/W1C
     - [0] alignment, [1] drop, [2] damaged, set when a sent line missed a lane word (sticky,
       write 1 to clear); [15:8] lane framing
       flags, [23:16] lane overflow flags (read only, cleared in each lane); [24] swap pending
   * - 0x0018
     - ``SWAP``
     - W
     - [0] write 1 to request a swap; reads return the pending bit
   * - 0x1000 to 0x17FC
     - map
     - RW
     - shadow map entry e at 0x1000 + 8e (codes 0 to 3, code j in [8j+7:8j]) and
       0x1004 + 8e (codes 4 to 7)
   * - 0x2000 to 0x2000 + 32 * ``REGIONS`` - 4
     - region table
     - RW
     - shadow weight of region r, sector s at 0x2000 + 4 * (8r + s), in [11:0]
   * - 0x8000 to 0xFFFC
     - lane K
     - RW
     - lane K's register at lane word address (``paddr`` [11:2]), with K = ``paddr`` [14:12]

Lane registers, by lane word address:

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Word address
     - Name
     - Access
     - Fields
   * - 0x000 to 0x0FF
     - calibration
     - RW
     - pixel i = address [7:6], word column c = address [5:0]: [11:0] offset, [27:12] gain
   * - 0x100
     - ``LANE_STATUS``
     - R/W1C
     - [0] framing, [1] overflow (sticky, write 1 to clear), [2] lane reads calibration
       (read only)

A calibration access is refused with ``PSLVERR`` unless the lane has stopped reading calibration,
which is when its ``LANE_EN`` bit is clear and the disable has reached the lane. An access that
starts after the write that clears the bit has completed is served. A lane in reset
(``rst_sensor_n`` or ``rst_core_n``) refuses every access. Map and region table writes are
refused while a swap is pending. Every access to a ``clk_core`` register is refused while
``rst_core_n`` is in effect.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Alone, it clears
   * - ``rst_core_n``
     - 20 ns
     - line controller, output buffer state and headers, ``STATUS`` flags, swap pending, active
       bank (back to bank 0), the core side of every lane, and both sides of every lane FIFO.
       The lanes go on integrating, and lines resume with the next committed line.
   * - ``rst_sensor_n``
     - 20 ns
     - every lane's sensor pipeline, accumulator flags, swath parity and framing and overflow
       flags, and both sides of every lane FIFO. The lanes wait for the next swath start.
       A line being read is completed by the line controller with zeros and reported as damaged.
   * - ``rst_apb_n``
     - 40 ns
     - the APB slave, the ``pclk`` side of the handshake and the local registers, so
       ``LANE_EN`` and ``RATE`` return to 0. Lanes stop at once and switch to ``clk_hs``.

Each reset is asserted asynchronously and released by a synchronizer in every clock domain that
it clears. The minimum covers the slowest clock that must see it (``pclk``, 10 ns, for
``rst_apb_n``; ``clk_hr``, 1.6 ns, and the lane clock mux for the other two) with margin for the
two-flop synchronizers and the FIFO reset hand-over. Map and region table contents are storage
and are kept by every reset.

While a reset is in effect:

- ``rst_core_n``: ``out_valid`` and ``out_last`` are low, ``out_ready`` is ignored, and a line in
  progress is cut off without ``out_last``. APB accesses to ``clk_core`` registers and lanes are
  answered with ``PSLVERR``. ``apb_irq`` shows no ``clk_core`` flag.
- ``rst_sensor_n``: every lane ignores its sensor input and its lane clock is stopped. Lane
  accesses are answered with ``PSLVERR``.
- ``rst_apb_n``: ``apb_pready`` is low, ``apb_pslverr`` and ``apb_irq`` are low, and no transfer
  is accepted.

A reset ends for a port when its release has passed every synchronizer between the reset pin
and that port. From the rising edge of the pin:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Port or access
     - Ends after
   * - ``rst_apb_n``
     - APB
     - the pin rises; a transfer that starts within 3 ``pclk`` cycles after it is held with
       ``apb_pready`` low and then served
   * - ``rst_core_n``
     - output stream, line start
     - 4 ``clk_core`` cycles
   * - ``rst_core_n``
     - APB access to ``clk_core`` registers and lanes
     - 4 ``pclk`` cycles (40 ns)
   * - ``rst_sensor_n``
     - sensor input (swath start)
     - 8 lane cycles, since the lane clock mux and then the lane's own synchronizer must release
   * - ``rst_sensor_n``
     - APB access to lane registers
     - 8 lane cycles plus 4 ``pclk`` cycles

The first access or transfer after a reset ends is served normally. An access that is cut by a
reset is answered with ``PSLVERR`` or held until the slave leaves reset, and whether a write that
was cut takes effect is not defined.

Swath parity after ``rst_sensor_n``: the lanes release their resets on their own lane clocks, so
two lanes can disagree by one cycle. If a swath start falls within that cycle, the lanes disagree
on the swath parity, and the first line after it is discarded with the alignment flag set before
the line controller realigns them. Release ``rst_sensor_n`` so that the first swath start comes
at least 12 lane cycles after the pin rises to avoid the loss. An idle input at the release is
not enough on its own.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - APB and line controller on the map and region table
     - Never on one bank: APB reaches only the shadow bank, the controller only the active one.
   * - Swap request and a line in flight
     - The swap waits until the line has been read from the lanes. The line keeps the bank it
       started with.
   * - APB write and a pending swap
     - Refused with ``PSLVERR``.
   * - Calibration access and the sensor pipeline
     - Refused while the lane reads calibration; served otherwise. They never share a cycle.
   * - FIFO write and read sides
     - The write side fills only an empty FIFO, and the read side releases the line only after
       its last word, so they never touch one line.
   * - Output buffer slots
     - A slot is written by one line and then sent. Sending may start while the line is still
       being written, one word behind. A line that finds no free slot is discarded. A slot is
       free again once its last data word has been read from the buffer, while up to two of its
       data beats may still wait at the port.
   * - cfg transfers to lanes
     - One at a time, in APB order.
   * - ``out_ready`` and line admission
     - A line is admitted whenever a slot is free, whatever ``out_ready`` does. With both slots
       full, new lines are discarded and reported, so the lanes never back up into the sensor.
   * - ``STATUS`` write-1-to-clear and a new event in the same cycle
     - The event wins and the flag stays set.
   * - ``LANE_STATUS`` clear and a new lane event in the same cycle
     - The event wins.

Lane partition ports
--------------------

All ``lsa_lane`` ports sit on its spine edge. Except for ``sensor_*``, the lane clocks and the
static inputs, they are timed on ``clk_core``, so the spine sees only ``clk_core`` paths.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_hs``, ``clk_hr``, ``clk_core``, ``scan_clk``
     - in
     -
     - clocks
   * - ``rst_sensor_n``, ``rst_core_n``
     - in
     - async
     - resets
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - ``scan_clk``
     - chain 0 on the lane clock tree, chain 1 on the lane's ``clk_core`` tree
   * - ``sensor_data[47:0]``, ``sensor_valid``, ``sensor_sol``
     - in
     - lane clock
     - the lane's sensor group
   * - ``clk_sel``
     - in
     - static; ``scan_clk`` in shift
     - ``RATE``, synchronized inside the clock mux; in shift the top's scan flops drive it, and
       it counts from the mean ``scan_clk`` arrival with the core inputs' budget
   * - ``lane_en``
     - in
     - static; ``scan_clk`` in shift
     - the lane's ``LANE_EN`` bit, synchronized into the lane clock; in shift as ``clk_sel``
   * - ``rd_enable``
     - in
     - ``clk_core``
     - the line controller's view of the lane's ``LANE_EN`` bit, held high while a line that
       includes the lane is in progress; while it is low the read side releases a waiting line
   * - ``cfg_req``
     - in
     - ``clk_core``
     - request, held high until ``cfg_ack``
   * - ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_core``
     - shared along the spine, stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - ``clk_core``
     - one-cycle answer; the request is dropped in the next cycle
   * - ``cfg_err``
     - out
     - ``clk_core``
     - with ``cfg_ack``: the access was refused
   * - ``cfg_rdata[31:0]``
     - out
     - ``clk_core``
     - read data with ``cfg_ack``, zero in every other cycle, so the spine ORs the lanes
   * - ``stat_framing``, ``stat_overflow``
     - out
     - ``clk_core``
     - the sticky flags, synchronized to ``clk_core``
   * - ``rd_avail``
     - out
     - ``clk_core``
     - a committed line is waiting
   * - ``rd_tag[3:0]``
     - out
     - ``clk_core``
     - its tag, valid while ``rd_avail`` is high
   * - ``rd_start``
     - in
     - ``clk_core``
     - one-cycle pulse: read the waiting line
   * - ``rd_weight[11:0]``
     - in
     - ``clk_core``
     - weight of word k in cycle k+2
   * - ``rd_data[79:0]``
     - out
     - ``clk_core``
     - word k in cycle k+4: four 20-bit products, pixel i in [20i+19:20i]; zero when not valid
   * - ``rd_valid``
     - out
     - ``clk_core``
     - high with each delivered word

Cycle numbers of the read count from 0, the cycle in which ``rd_start`` is high. ``rd_avail``
falls in cycle 1 and stays low until another line is committed. A ``rd_start`` while ``rd_avail``
is low reads nothing, and ``rd_valid`` stays low. The line is released to the write side after
its last word has been read. A ``rd_start`` while ``rd_avail`` is high reads the line whole, also in the
first cycle of a low ``rd_enable``. Without one, a low ``rd_enable`` releases the waiting line, and
``rd_avail`` falls in the next cycle. A lane whose FIFO is reset during a read stops delivering words.

A cfg transfer lasts at least six ``clk_core`` cycles plus four lane cycles, since it crosses into
the lane clock and back.
