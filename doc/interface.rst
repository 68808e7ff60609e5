longyan-ec interface
====================

longyan-ec takes the received stream and the transmit reference on its west
edge, returns the cancelled stream on its east edge and is set up through an
AXI4-Lite register port on its north edge. This document gives everything
that can be seen at the ports, to the cycle where it matters, so that the
block can be verified and integrated from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - clk
     - in
     - 1
     - west
     -
     - main clock, 106.496 MHz
   * - rx_data, rx_valid
     - in
     - 32, 1
     - west
     - clk
     - received stream (I in 31:16, Q in 15:0)
   * - ref_data, ref_valid
     - in
     - 32, 1
     - west
     - clk
     - transmit reference stream
   * - tx_data, tx_valid
     - out
     - 32, 1
     - east
     - clk
     - cancelled stream
   * - aclk
     - in
     - 1
     - north
     -
     - register clock, clk / 2
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - north
     - aclk
     - AXI4-Lite slave, 12-bit addresses, 32-bit data
   * - rst_n
     - in
     - 1
     - south
     - async
     - reset of the clk domain, active low
   * - aresetn
     - in
     - 1
     - south
     - async
     - reset of the aclk domain, active low
   * - scan_en, scan_mode
     - in
     - 1, 1
     - south
     - clk, aclk
     - scan shift enable and test mode, 0 in operation
   * - scan_in, scan_out
     - in, out
     - 10, 10
     - south
     - clk, aclk
     - ten scan chains

All inputs are sampled on the rising edge of their clock and all outputs
change just after it.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clk period
     - 9.389 ns
   * - aclk period
     - 18.778 ns, rising edges on every second clk rising edge
   * - aclk phase at the pins
     - the rising edge follows the matching clk edge by 0 to 0.6 ns at
       every corner
   * - rx_* input delay
     - 4.2 ns after clk
   * - ref_* input delay
     - 4.7 ns after clk
   * - tx_* output delay
     - 3.8 ns before clk
   * - s_axi_* input and output delay
     - 9.4 ns against aclk
   * - scan ports in shift
     - 25% of the 40 ns period

Every input, the clocks included, is timed as driven by a
sky130_fd_sc_hd__buf_4, and every output drives 10 fF. The neighbours (the
down-converter, the remodulator and the AXI interconnect) reach the block
through the chip top's repeaters, and buf_4 is a mid-size repeater; 10 fF is
one buf_4 input (2.4 fF at ss) and about 40 um of wire to the next repeater
at the block's edge. The integration must keep to these or time the block
again.

The chip must derive aclk from clk so that the phase window above holds,
because paths between the two clocks are timed as synchronous. Budgets count
from the mean clock arrival at the block's registers.

Stream protocol
---------------

Both input streams run at 8.192 Msps, one sample per 13 clk cycles, with a
one-cycle valid. The block keeps a fixed grid of 13-cycle sample slots.

- While the canceller is disabled, in reset or in its clearing pass, both
  valids are ignored.
- The first rx_valid after the clearing pass that follows an enable sets
  the grid. Its cycle is phase 0 of slot 0, and it carries slot 0's
  received sample. Slots then follow back to back and the grid is never
  moved while the canceller stays enabled.
- In every slot the first valid of each stream, at any phase (0 to 12), is
  taken as that stream's sample for the slot. ref_valid uses the grid set
  by rx_valid. Before the grid is set, ref_valid is ignored and not
  counted.
- A further valid of the same stream in the same slot is dropped and
  counted in RX_EXTRA or REF_EXTRA.
- A slot without a valid of a stream takes a zero sample for it, counted
  in RX_MISSING or REF_MISSING.
- A valid away from phase 0 (off-slot) is taken like any other if it is the
  first of its slot. It is not counted, and it moves nothing.
- tx_valid is high for one cycle at cycle 2080 + 13p after phase 0 of slot
  0, for p = 0, 1, 2 and on, and tx_data then carries output sample p.
  tx_data is zero in every other cycle. The output keeps this cadence
  whatever the inputs do, so a missing or extra input never costs an output
  slot.
- A received sample of slot q reaches the output mainly as output sample
  q + 464, 8112 cycles after its rx_valid if that was at phase 0.

Register map
------------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Reserved
bits read as 0 and are ignored on write. A write that strobes none of a
writable register's bytes is answered OKAY and changes nothing, unless the
table below refuses it. A write to a read-only or unmapped address is
answered SLVERR whatever its strobes. The
port has no AxPROT signals.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - clk
     - 0
     - bit 0 ENABLE, bit 1 CLEAR (write 1 to start a clearing pass, reads 0)
   * - 0x004
     - MU
     - RW
     - clk
     - 0x0000
     - bits 15:0 step size, mu = MU / 65536
   * - 0x008
     - DELTA
     - RW
     - clk
     - 0x00008000
     - bits 31:0 regularization in units of 2^-30 of power
   * - 0x00C
     - STATUS
     - RO
     - clk
     - 0x2 (CLEARING: the pass that follows rst_n)
     - bit 0 ENABLED, bit 1 CLEARING, bit 2 RUNNING (grid set; 0 from a
       disable or rst_n), bit 3
       CLIPPED (metal revision 1 and later, and the two-lane derivative,
       else 0)
   * - 0x010
     - RX_MISSING
     - RO
     - clk
     - 0
     - bits 15:0 slots without rx_valid
   * - 0x014
     - RX_EXTRA
     - RO
     - clk
     - 0
     - bits 15:0 dropped second rx_valid
   * - 0x018
     - REF_MISSING
     - RO
     - clk
     - 0
     - bits 15:0 slots without ref_valid
   * - 0x01C
     - REF_EXTRA
     - RO
     - clk
     - 0
     - bits 15:0 dropped second ref_valid
   * - 0x020
     - ID
     - RO
     - aclk
     - 0x4C590100 (base), 0x4C590101 (metal revisions 1 and 2),
       0x4C590200 (two-lane derivative)
     - block identifier and version, bits 15:8 the product (0x01 four
       lanes, 0x02 two lanes), bits 7:0 the metal revision (1 in metal
       revision 2 as well)
   * - 0x024
     - SCRATCH
     - RW
     - aclk
     - 0
     - bits 31:0 free for software
   * - 0x400 to 0x7FC
     - COEF
     - WO
     - clk
     - not reset
     - prototype word a at 0x400 + 4a: c[2a] in bits 15:0, c[2a+1] in bits 31:16

The four counts saturate at 0xFFFF and return to zero when a clearing pass
starts. A count moves within a slot (13 cycles) of its event. MU and DELTA
are taken once a frame: the lane pass of frame n uses the values that they
hold in cycle 624(n+1) + 552 after phase 0 of slot 0, eight cycles before
the pass starts, so a write takes effect for whole frames. Byte strobes select the
bytes that a write changes, for registers and coefficients alike. The
coefficients must be loaded before the canceller is enabled; they are kept
through a clearing pass, through aresetn and through rst_n. Resets gives
the one case in which the base design and metal revision 1 lose a
coefficient write.

CLIPPED (metal revision 1) is set by an output sample whose I or Q half
(tx_data[31:16] or tx_data[15:0]) is -32768 (0x8000) or 32767 (0x7FFF). It
reads 1 from the clk cycle after the cycle in which tx_valid carries that
sample, so a STATUS read whose address is taken in that cycle or later
returns it. It holds through a disable and is cleared, like the counts, when a
clearing pass starts (a CTRL write with CLEAR = 1, or ENABLE rising) and by
rst_n. Software can therefore read it after a run and before the next
enable. If a clearing pass starts in the cycle in which a full-scale sample
leaves, the clear wins and CLIPPED reads 0 afterwards. The ports cannot
produce this case, because tx_valid is high at most once after ENABLE falls
and a clear needs a further CTRL write, which the clk domain cannot take on
the next edge.

Enable, disable and clear
-------------------------

- Writing ENABLE = 1 while it is 0 starts a clearing pass of 512 clk cycles
  (STATUS.CLEARING = 1). The grid is set by the first rx_valid after it.
  Writing ENABLE = 1 while it is already 1 changes nothing.
- Writing ENABLE = 0 stops every engine at once. tx_valid is high at most
  once after ENABLE falls, for an output already due, and then stays low.
  The next enable starts afresh from a clearing pass, so no output of the
  earlier run reappears.
  A clearing pass that is already running carries on to its end; the next
  enable starts a new one anyway.
- A CTRL write with CLEAR = 1 starts a clearing pass if ENABLE is 0 and the
  write leaves it 0. It is answered with SLVERR and changes nothing if the
  canceller is enabled or the same write sets ENABLE. A clear during a
  clearing pass restarts the pass from its first word.
- A clearing pass also follows every release of rst_n.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. awready and wready are
high while the slave is idle and has not yet taken that channel's transfer,
so the address and data can come in either order. Once it holds both it
performs the write and raises bvalid, which stays high until bready. arready
is high while no read is in progress; rvalid and rdata stay until rready.
A read is taken at its AR handshake and a write at the later of its AW and W
handshakes. The response to an access to an aclk register is valid at the
second aclk edge after the one that took it at the latest, and to a clk
register at the eighth.

When a write and a read are both ready to be performed in the same cycle,
the write goes first, so a read of the same address returns the new value.
A read returns no write taken after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - access to a mapped register, allowed
     - OKAY
     - as written
   * - address not in the map
     - SLVERR
     - none; read data 0
   * - write to a read-only register (STATUS, counts, ID)
     - SLVERR
     - none
   * - read of COEF
     - SLVERR
     - none; read data 0 (the window is write-only)
   * - COEF write while ENABLE = 1, whatever its strobes
     - SLVERR
     - none; never stalled
   * - CTRL write with CLEAR = 1 while enabled or setting ENABLE
     - SLVERR
     - none
   * - any access to a clk register while the clk domain is in reset
     - SLVERR
     - none; read data 0
   * - ID or SCRATCH while the clk domain is in reset
     - OKAY
     - as written

A coefficient write while a clearing pass runs with ENABLE = 0 is accepted,
because the pass never touches the coefficients.

Resets
------

Each reset is asserted asynchronously at its pin and passes a two-stage
synchronizer that times both its assertion and its release, so the domain
enters reset two edges of its clock after the pin falls and leaves it two
edges after the pin rises. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 4 clk cycles
     - the clk domain resets: CTRL, MU, DELTA and the counts take their
       reset values, every engine stops, tx_valid is low and both input
       streams are ignored. clk registers and COEF answer SLVERR. After
       release a clearing pass runs and the canceller stays disabled until
       ENABLE is written.
   * - aresetn
     - 2 aclk cycles
     - the AXI slave resets: all its ready and valid outputs are low while
       in reset, a transfer in progress is dropped without a response and
       SCRATCH returns to 0. The clk domain is untouched: the canceller goes
       on with its settings and its output keeps its cadence.

The minimum lengths cover the synchronizer and one full edge of the other
domain, which the register port needs to see the clk domain in reset and
drop a request that it was waiting on. A request already taken by the clk
domain when aresetn arrives completes there. Whether a write that aresetn
cuts after its handshake is performed is free. It is performed whole or not
at all.

After aresetn ends, an access offered in the first cycle is held off by
ready, which rises one aclk edge after the synchronizer releases (the third
aclk edge after the pin rises), and is then taken normally. After rst_n
ends, the register port stays ready: an access to a clk register taken at
or before the second clk edge that samples rst_n high is answered with
SLVERR, and one taken later is served. A write to a clk register that is
under way when rst_n falls is answered OKAY or SLVERR depending on whether
the clk domain took it before entering reset; either way the register reads
its reset value afterwards. A read under way when rst_n falls is answered
OKAY with the value from before the reset, or SLVERR with data 0.

A COEF write answered OKAY has been written into the coefficients, and one
answered SLVERR has not, whenever rst_n falls. The base design and metal
revision 1 break this in one case: when the pin falls just after the clk
edge before the one at which the clk domain takes the write, the write is
answered OKAY and the word keeps its old value. Metal revision 2 and the
two-lane derivative write it.

These cycle rules assume aclk's edge inside the 0 to 0.6 ns window. A
simulation without delays must give both clocks coincident edges, as the
timed hardware sees them.

Scan
----

In shift mode (scan_mode = 1, scan_en = 1, both clocks at 25 MHz) the ten
chains run from scan_in[i] to scan_out[i]. The reset synchronizers are
bypassed while scan_mode is 1. scan_out is low in operation.
