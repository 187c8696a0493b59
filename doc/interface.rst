Arve-MLSD interface
===================

Arve-MLSD detects the PAM4 symbols of one 53.125 GBd line lane. Every core
cycle it takes a block of 48 equalized samples from the FFE and returns 48
Gray-coded decisions for the same block, so one instance carries
106.25 Gb/s at 1.10677 GHz. This page specifies what is seen at the ports and
registers. It is written so that a testbench can be built from it alone, and
the reference model in ``model/`` follows it bit for bit.

Ports
-----

All inputs are sampled on the rising edge of their clock. Widths are given for
every warm-up depth. The scan ports carry one bit for each chain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 16 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 903.5 ps
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - smp_data
     - in
     - 336
     - core_clk
     - Sample block, lane k at bits 7k+6 to 7k
   * - smp_valid
     - in
     - 1
     - core_clk
     - smp_data holds a block
   * - dec_data
     - out
     - 96
     - core_clk
     - Decision block, lane k at bits 2k+1 to 2k
   * - dec_valid
     - out
     - 1
     - core_clk
     - dec_data holds a block
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to core_clk
   * - presetn
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - paddr
     - in
     - 12
     - pclk
     - Byte address, bits 1 and 0 are ignored
   * - pwdata
     - in
     - 32
     - pclk
     - Write data
   * - prdata
     - out
     - 32
     - pclk
     - Read data, 0 outside the completing cycle of a read
   * - pready, pslverr
     - out
     - 1 each
     - pclk
     - APB3 completion and error, pslverr 0 outside the completing cycle of
       an access that fails
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional use
   * - scan_mode
     - in
     - 1
     - static
     - Test mode, 0 in functional use
   * - scan_in
     - in
     - 79
     - core_clk or pclk
     - Chain inputs
   * - scan_out
     - out
     - 79
     - core_clk or pclk
     - Chain outputs

Chains 0 to 71 run through the tiles (tile j holds chains 6j to 6j+5), chains
72 to 77 through the core_clk registers of the top and chain 78 through the
pclk registers. Every chain holds at most 500 flops and never mixes clocks.

With scan_mode high and scan_en low the detector works as in functional use,
except that each domain's registers take their reset straight from its pin
(core_rst_n or presetn) rather than through the synchronizer, so a tester
controls the reset in the same cycle. With scan_en high, the tile clock gates
are held open whatever their enables, so the tiles' chains shift in bypass
too. The two synchronizer flops of each reset have an asynchronous clear and
stay off the chains.

Drivers and loads
~~~~~~~~~~~~~~~~~

The FFE abuts the west edge, so the sample inputs are taken as driven by a
BUFx4_ASAP7_75t_L. The other inputs are driven by a BUFx2_ASAP7_75t_L. The
decision outputs drive 4 fF (the wire across the lane to the FEC is inside the
450 ps output budget), and every other output drives 2 fF.

Detection
---------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Format
   * - Sample x
     - 7-bit two's complement, -64 to 63
   * - Symbol index s
     - 0, 1, 2, 3 for amplitude A = -3, -1, +1, +3
   * - Decision
     - Gray code 00, 01, 11, 10 for s = 0, 1, 2, 3
   * - Level scale
     - SCALE, 8-bit unsigned with 3 fraction bits (value SCALE/8)
   * - Post-cursor tap
     - ALPHA, 5-bit unsigned (value ALPHA/32)
   * - Expected level e(p, c)
     - 8-bit two's complement, for previous symbol p and current symbol c
   * - Branch metric
     - min(63, abs(x - e(p, c))), 6 bits unsigned
   * - Path metric
     - 9 bits, modulo 512. a < b when bit 8 of (a - b) is 1
   * - Margin threshold
     - MARGIN, 7-bit unsigned

Expected levels
~~~~~~~~~~~~~~~

With n = SCALE x (32 A[c] + ALPHA x A[p]), an exact integer, the level is

    e(p, c) = sat( sign(n) x floor((abs(n) + 128) / 256) )

where sat clamps to -128 to 127. This is SCALE/8 x (A[c] + ALPHA/32 x A[p])
rounded to the nearest integer with ties away from zero. For example, at the
reset values (SCALE = 80, ALPHA = 0) the levels are -30, -10, 10 and 30 for
every p. With SCALE = 80 and ALPHA = 16, e(0, 3) = round(10 x (3 - 1.5)) = 15
and e(3, 3) = 45. Level i = 4p + c is carried on bits 8i+7 to 8i of the level
bus and read back as LEVEL i.

The slicer used in bypass compares a sample with the thresholds -t, 0 and t,
where t = floor((SCALE + 2) / 4), which is 2 x SCALE/8 rounded half up
(0 to 64). A sample x gives s = 3 when x >= t, s = 2 when 0 <= x < t, s = 1
when -t <= x < 0 and s = 0 when x < -t.

Windows
~~~~~~~

Tile j (0 to 11) decides lanes 4j to 4j+3. It sees a window of 4 + 2D
samples, its own four and D on each side. The windows are cut from one
extended sequence: the last D lanes of the previous block, then the current
block, then the first D lanes of the next block. Window position i of tile j
is lane 4j - D + i of that sequence. So tile 0 at D = 4 sees lanes 44 to 47
of block t-1 and lanes 0 to 7 of block t, and tile 11 sees lanes 40 to 47 of
block t and lanes 0 to 3 of block t+1. A block presented with smp_valid low
is taken as 48 zero samples, also where a neighbouring valid block uses it for
warm-up. Blocks need not be continuous: the previous and next blocks are
simply the blocks presented one cycle before and one cycle after, valid or not.

Trellis
~~~~~~~

The state at time n is the symbol a(n), and sample x(n) is compared with
e(a(n-1), a(n)). Both arrays of a tile start from zero metrics in all four
states.

The forward array runs D+2 steps. Step k (1 to D+2) uses window position
k-1::

    F_k[c] = min over p of ( F_(k-1)[p] + bm_k(p, c) )

The backward array runs D+2 steps. Step k uses window position 4+2D-k::

    B_k[p] = min over c of ( bm_k(p, c) + B_(k-1)[c] )

The merge forms sum[s] = F_(D+2)[s] + B_(D+2)[s] modulo 512 and takes the best
state s* with the smallest sum. In every minimum, in both arrays and in the
merge, the compare is the modulo compare above, and of equal candidates the
lower index wins. Metrics of one step spread by at most 63 and candidate sums
by at most 126, so the modulo compare orders them as plain integers would.

The four decisions of the tile are its window positions D to D+3:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Decision
   * - D
     - the p that won state s* in forward step D+2
   * - D+1
     - s*
   * - D+2
     - the c that won state s* in backward step D+2 (call it c*)
   * - D+3
     - the c that won state c* in backward step D+1

The margin of a block in a tile is the smallest (sum[s] - sum[s*]) modulo
512 over s other than s*, and the tile flags low margin when the margin is at
most MARGIN. An all-zero window gives sum[s] = sum[3-s] by symmetry, so the
two smallest sums are equal, the margin is 0 and the flag is set.

Timing
------

Pipeline
~~~~~~~~

Cycle n below means the n-th rising core_clk edge counted from the edge that
samples a block at the pins (edge 1).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Register loaded with block t
   * - 1
     - input register (smp_data zeroed when smp_valid is low)
   * - 2
     - history register, while the tail register takes the last D lanes of
       block t-1 and the input register takes block t+1
   * - 3
     - tile window registers, slicer decisions
   * - 3 + k
     - branch metrics of step k of both arrays, k = 1 to D+2
   * - 4 + k
     - path metrics and survivors of step k
   * - D + 7
     - tile decisions and the margin of the block
   * - D + 8
     - output register: dec_data and dec_valid
   * - D + 8
     - tile low-margin flags
   * - D + 9
     - low-margin counters

The block passes D + 8 registers, so the latency from sample pins to decision
pins is D + 8 core cycles, 13 at the built depth D = 5. A block sampled at edge
n appears on dec_data with dec_valid high after edge n + D + 7, D + 8 cycles
after the edge that launched it. This holds every cycle, so the throughput is
48 decisions a cycle. dec_valid follows smp_valid delayed by the latency.

The slicer decision of a block, registered at its edge 3, uses the slicer
threshold held in the core-side register between edges 2 and 3.

Level changes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bank holds the levels, the slicer threshold and the margin
threshold in core-side registers. Every tile copies them into its own level
register on every tile clock edge. Step k of a block takes its branch metrics
from the levels that the tile's level register holds in the cycle before edge
3 + k, that is, the levels loaded into the tile at or before edge 2 + k. The
margin test of a block uses the margin threshold loaded at or before edge
D + 7. Counted in absolute edges, a change that the tile level registers take
at edge m is used by step k of a block sampled at the pins at edge n exactly
when n + 1 + k >= m. The steps
of a block that use the new levels are always its last steps, the same k in
both arrays, and every tile changes at the same edge. dec_valid stays high
through a change.

Bypass
~~~~~~

In bypass the assembler outputs the slicer decisions of the same blocks, at
the same latency, and the tile clocks are stopped. CTRL.BYPASS is synchronized
into the core domain by two flops. The core control then works as follows,
with "edge b" the core edge at which the synchronized value first differs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Action
   * - Entering, edge b
     - the source select changes to the slicer, so the output register takes
       slicer decisions from edge b+1 on
   * - Entering, edge b+1
     - the tile clock enables fall, so the tiles stop after edge b+1
   * - Leaving, edge b
     - the tile clock enables rise, so the tiles restart at edge b+1
   * - Leaving, edge b+D+5
     - the source select changes back, so the output register takes MLSD
       decisions from edge b+D+6 on, the first block that the restarted
       tiles decided from a fresh window

There is no gap in dec_valid at either switch, and each output block comes
wholly from one source. Setting BYPASS again while the tiles refill would stop
them and keep the slicer, although APB writes are too far apart to do so. A block is counted for low margin only when the output
register took its MLSD decisions, so frozen flags in bypass and the refill
blocks are never counted. Levels that the core has loaded during bypass
(LEVEL_BUSY low) reach the tile level registers on the first tile edge after
the clocks restart, so the first MLSD block after bypass uses them. Levels
still in transfer when bypass ends arrive as a level change in mid-traffic.

Registers
---------

The register bank is an APB3 slave with one wait state on every access: PREADY
is low in the first cycle of the access phase and high in the second. Only
paddr bits 11 to 2 are decoded.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4C5344
     - identification
   * - 0x004
     - CONFIG
     - RO
     - 0x01300C05
     - [3:0] warm-up depth D, [15:8] tiles (12), [23:16] lanes (48),
       [31:24] design revision (1)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] BYPASS
   * - 0x00C
     - STATUS
     - RO
     - see text
     - [0] LEVEL_BUSY, [1] SNAP_BUSY, [2] CORE_READY, [3] BYPASS_ACTIVE
   * - 0x010
     - ALPHA
     - RW
     - 0
     - [4:0] post-cursor tap
   * - 0x014
     - SCALE
     - RW
     - 0x50
     - [7:0] level scale
   * - 0x018
     - MARGIN
     - RW
     - 4
     - [6:0] low-margin threshold
   * - 0x01C
     - SNAPSHOT
     - WO
     -
     - [0] write 1 to copy and clear the counters, reads 0
   * - 0x020
     - SLICER
     - RO
     - 20
     - [6:0] slicer threshold t from SCALE
   * - 0x040 + 4i
     - LEVEL i
     - RO
     - see text
     - [31:0] e(p, c), i = 4p + c, sign-extended, from ALPHA and SCALE
   * - 0x080 + 4j
     - COUNT j
     - RO
     - 0
     - [15:0] low-margin blocks of tile j in the last snapshot

Fields not listed read 0 and ignore writes. The unmapped offsets are 0x024 to
0x03C, 0x0B0 to 0x0BC and 0x0C0 to 0xFFC. A read of an unmapped offset
completes like any other read, with one wait state, PSLVERR low and PRDATA
zero, so that software can read the whole 4 KB window. A write to an unmapped
offset or to a read-only register (ID, CONFIG, STATUS, SLICER, LEVEL, COUNT)
completes with PSLVERR high and changes nothing. SNAPSHOT is write-only and
reads 0 without an error.

Release 1.0 is revision 0 and differs in two ways: CONFIG[31:24] reads 0, so
CONFIG reads 0x00300C05, and a read of an unmapped offset completes with
PSLVERR high (PRDATA still zero). Revision 1 is release 1.1, built by ECO 1 on
the routed release 1.0 top.

LEVEL and SLICER show what ALPHA and SCALE program, which the detector uses
once LEVEL_BUSY has fallen.

STATUS reads LEVEL_BUSY high from a write to ALPHA, SCALE or MARGIN until the
detector uses the new values, and SNAP_BUSY high from a SNAPSHOT request until
COUNT holds its result. LEVEL_BUSY is also high during a reset and while the
core is not ready, and low otherwise, so writes to other registers never raise
it. A SNAPSHOT write counts as made while SNAP_BUSY is high when SNAP_BUSY is
high at the pclk edge that completes the write. CORE_READY is high once the core has loaded its levels
after its last reset. BYPASS_ACTIVE is high while the assembler takes the
slicer decisions. The last two, and LEVEL_BUSY's rise in a core reset, are
synchronized from the core and lag it by up to three pclk cycles. CORE_READY
and BYPASS_ACTIVE are undefined until the core has had a reset with core_clk
running.

Level transfer
~~~~~~~~~~~~~~

A write to ALPHA, SCALE or MARGIN marks a transfer as pending. When no
transfer is in progress and the core's acknowledge is low, the APB side
computes the 16 levels and the two thresholds, holds them in its transfer
registers and raises its request. The core loads them while the request is
high and its own acknowledge low, then raises the acknowledge. The APB side
drops the request when it sees the acknowledge, and the transfer ends when the
acknowledge has fallen again. The core's loads reach the tiles one cycle
later. A write made while a transfer is in progress is carried by a second
transfer that follows, so the detector always ends on the last values written.
A transfer takes about eight pclk cycles.

Counters
~~~~~~~~

Each tile has a 16-bit counter that saturates at 65535. It advances on a valid
block whose MLSD decisions were output and whose low-margin flag is set. A
SNAPSHOT request copies all twelve counters into a core-side hold register and
clears them in the same cycle (a count of that cycle is kept), and the APB side
then copies the hold register into COUNT. A SNAPSHOT write while SNAP_BUSY is
high is merged into the pending snapshot.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Every other register is reset synchronously
by the synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 4 core_clk cycles, with core_clk running
     - dec_valid falls at the first core edge. The valid pipeline, the tile
       clock enables and refill count of the bypass control, the counters,
       the level acknowledge, CORE_READY and the core-side levels (to the
       levels of the register reset values) are cleared, so the tile clocks
       run during the reset even in bypass. The source select, and with it
       BYPASS_ACTIVE, follows the synchronized BYPASS through the reset, and
       after it the bypass control follows BYPASS at once, with no refill
       pending. Samples are not accepted until CORE_READY.
   * - presetn
     - 4 pclk cycles, with pclk running
     - Every APB register returns to its reset value, COUNT is cleared, and
       a level transfer of the reset values is raised as the reset ends. A
       snapshot in progress is dropped, and counts that it had already taken
       from the counters are lost.
   * - both
     - both of the above
     - As each alone. The detector starts on the reset levels.

After core_rst_n rises, the core leaves reset at its second core edge. Its
ready flag (CORE_READY) is cleared by the reset and set when it next loads.
While the flag is low, the APB side raises a transfer of the programmed values
whenever it is idle, even if none was written, so the transfer may start while
the core is still in reset. Until that transfer has loaded the core, blocks
are taken as with smp_valid low (48 zero samples, also as neighbours) and
discarded (dec_valid stays low for them), so no decision after a core reset
uses the reset levels in place of programmed ones. A transfer in progress when
the reset ends carries the values taken at its start, and values written since
follow with the next transfer, as a level change in mid-traffic. The first block accepted is the one
presented at the first core edge after the core has loaded. When the levels
are already waiting as the reset ends, that is the fourth core edge after
core_rst_n rises. A core reset
during a level transfer makes the core load again when it leaves reset.

While presetn is low the level request is held off at the core, so a request
left from power-up is never loaded. A request that the core has already sampled
when presetn falls still loads, at the latest at the second core edge after
presetn falls.

A core reset does not disturb a snapshot transfer, which completes with the
counts taken at the request. A snapshot requested during a core reset returns
zeros.

While presetn is low, PREADY, PRDATA and PSLVERR are held low from the moment
it falls, and PREADY stays low for two pclk edges after it rises, so an access
that was under way or begun then waits and completes at the fourth pclk edge
after presetn rises. In test mode the registers take presetn without its
synchronizer, and such an access completes at the second pclk edge after
presetn rises. An APB reset alone leaves the core running on its levels until the
transfer of the reset values loads them, which is a level change in
mid-traffic as above. It also clears BYPASS, which leaves bypass as described.

APB accesses work while the core is in reset. LEVEL_BUSY and SNAP_BUSY then
stay high until the core can answer, except that a snapshot is answered in
reset as said above.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - ALPHA, SCALE or MARGIN written while a level transfer is in progress
     - The transfer in flight carries the values taken at its start, and one
       more transfer follows with the values at its own start
   * - Two of ALPHA, SCALE and MARGIN written in one transfer's time
     - One following transfer carries both
   * - SNAPSHOT written while SNAP_BUSY is high
     - Merged, no second snapshot is taken
   * - BYPASS changed during a level transfer or a snapshot
     - Independent, the order is free
   * - BYPASS changed again before the core has acted on it
     - Cannot happen through APB. Two writes are at least three pclk cycles
       (30 ns) apart, while the core acts within three core cycles and
       refills within D + 5
   * - An access during either reset
     - As in Resets above
   * - A read of COUNT while a snapshot completes
     - COUNT changes between pclk edges only at the end of a snapshot, so a
       read returns the old or the new value of the whole register
