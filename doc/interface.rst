Langholm-SF slice interface
===========================

The slice `sf_slice` sits beside one home agent. It tracks which of the 32
modules may hold each line that maps to this home agent, answers the home
agent's lookups, and tells it which modules to snoop when it must drop a line
to make room. This page gives what you see at the ports and registers, in
enough detail to verify the slice from outside.

Ports
-----

Every data input goes straight into a flop and every output, each ready
included, comes straight from a flop. A transfer happens on a rising edge of
`clk` with valid and ready both high. A valid, once high, stays high with its
data until the transfer. The home agent must keep this rule on its requests.
The line address is the slice-local line address, after the home agent has
removed the 6 offset bits and the 5 slice-select bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - `lkp_valid`, `lkp_ready`
     - in, out
     - 1
     - lookup request handshake
   * - `lkp_addr`
     - in
     - 35
     - line address
   * - `lkp_op`
     - in
     - 2
     - opcode (table below)
   * - `lkp_module`
     - in
     - 5
     - requesting module
   * - `evt_valid`, `evt_ready`
     - in, out
     - 1
     - eviction notice handshake
   * - `evt_addr`, `evt_module`
     - in
     - 35, 5
     - line and the module that dropped it
   * - `rsp_valid`, `rsp_ready`
     - out, in
     - 1
     - lookup response handshake
   * - `rsp_hit`
     - out
     - 1
     - the line is tracked (or covered by a poisoned entry)
   * - `rsp_presence`
     - out
     - 32
     - sharers before the lookup's update
   * - `rsp_error`
     - out
     - 1
     - an uncorrectable entry was read; presence is all ones
   * - `binv_valid`, `binv_ready`
     - out, in
     - 1
     - back-invalidation handshake
   * - `binv_addr`, `binv_presence`
     - out
     - 35, 32
     - victim line and every module that may hold it
   * - `clk`, `rst_n`
     - in
     - 1
     - core clock (1.1 GHz) and its reset, active low
   * - `pclk`, `presetn`
     - in
     - 1
     - APB clock (100 MHz, asynchronous to `clk`) and its reset
   * - `psel`, `penable`, `pwrite`, `paddr[11:0]`, `pwdata[31:0]`, `pstrb[3:0]`, `pprot[2:0]`
     - in
     -
     - APB4 completer inputs
   * - `prdata[31:0]`, `pready`, `pslverr`
     - out
     -
     - APB4 completer outputs
   * - `scan_en`, `test_mode`
     - in
     - 1
     - scan shift enable and test mode, both low in functional operation
   * - `scan_in[8:0]`, `scan_out[8:0]`
     - in, out
     - 9
     - eight core-domain chains and one APB-domain chain (bit 8)

Lookups
-------

.. list-table::
   :header-rows: 1

   * - `lkp_op`
     - Name
     - On a hit
     - On a miss
   * - 0
     - READ_SHARED
     - adds the module to the presence
     - allocates an entry with the module alone
   * - 1
     - READ_UNIQUE
     - the module becomes the only sharer
     - allocates an entry with the module alone
   * - 2
     - QUERY
     - no change
     - no change
   * - 3
     - INVALIDATE
     - removes the entry
     - no change

Every lookup gets exactly one response, and responses leave in the order in
which the lookups were accepted. A hit returns `rsp_hit` 1 and the presence
before the update. A miss returns 0 and a presence of 0. The response of an
idle slice is valid eight cycles after the lookup's handshake
(`rsp_valid` is high in the eighth cycle after the accepting edge). A slice is
idle when STATUS.IDLE would read 1.

With `rsp_ready` high, the slice accepts at least 0.97 lookups a cycle,
averaged over 8,000 lookups or more, for lookups of any lines not chosen by
their positions, at any fill of the table, that no ordering rule holds
(Langholm-SF slice specification, Ordering rules) and whose allocating misses
come at most W in 32 lookups, W being the number of walk contexts in CONFIG.
Over a shorter stream the rate can be lower. For lines chosen by their
positions so that every hit that changes its entry writes one bank, it accepts
at least 0.33 lookups a cycle, because every lookup then reads that bank and
its writes get only the cycles that the slice leaves free. Walks and eviction
notices go on under any stream of lookups, since the slice leaves each bank a
free cycle at least once in 20 cycles while a walk or notice waits for it.

Each line has one position in each of the four ways. When one of those
positions holds an entry with an uncorrectable error, the lookup is answered
with `rsp_hit` 1, every presence bit set and `rsp_error` 1, because the home
agent must then snoop every module. Such a poisoned entry is never matched,
written, moved or chosen as a victim until the slice is initialized again, so
any line that it may hold is still answered with every bit set. A lookup that
reads a poisoned position never allocates. If the line is also tracked in
another way, that entry is still updated by the opcode.

Eviction notices
----------------

An eviction notice clears the module's bit in the line's entry. When no bit is
left, the entry becomes invalid. A notice for a line that is not tracked, or
whose module bit is already clear, changes nothing. A notice never changes a
poisoned entry. There is no response.

Back-invalidations
------------------

When a new line needs an entry and the slice must drop a tracked line to make
room, it sends that victim's line address and presence on the back-invalidation
port. From the moment the victim is chosen until its back-invalidation has
been accepted, lookups and eviction notices of the victim wait inside the
slice, so a later lookup of the victim is answered only after the
back-invalidation has transferred, and it then misses.

A back-invalidation of a line is offered only after the responses of every
earlier lookup of that line have transferred. The home agent can therefore
apply responses and back-invalidations in the order in which they transfer.

Two rules bind the home agent, because the slice depends on them to avoid
deadlock:

* It must accept back-invalidations (`binv_ready`) without waiting for any
  lookup, response or eviction notice of this slice.
* It must accept responses (`rsp_ready`) without waiting for any
  back-invalidation, lookup or eviction notice of this slice.

* A module's lookup of a line must not be offered while that module's
  eviction notice of the same line is still waiting to be accepted. It may be
  offered in the cycle in which the notice is accepted, which orders the
  notice first.

Either ready may be held low for a while. Requests then back up, and
`lkp_ready` and `evt_ready` fall once the queues behind them are full, but no
transfer is lost or reordered.

Requests that meet
------------------

Age is the order of acceptance at the ports. A lookup and an eviction notice
accepted in the same cycle are ordered eviction first. The outcome of every
combination below is that of the requests applied one at a time in age order,
unless the table says the order is free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookups of one line, any opcodes, back to back
     - applied in age order; each response reflects every older lookup
   * - Two allocating lookups of one untracked line, back to back
     - the first misses and allocates, the second hits and sees the first module
   * - Lookup and eviction notice of one line
     - applied in age order
   * - Lookups of different lines in one row or one position
     - independent; each is applied to its own entry
   * - A lookup or eviction of a line that a walk moves or evicts
     - waits until the move is written, or until the victim's back-invalidation
       has transferred
   * - Lookup of a line whose allocation is queued or in progress
     - waits until the new entry is written, then hits
   * - Two allocations that could use one free position
     - one takes it and the other chooses another position; which one is free
   * - Victim choice between allocations in flight at the same time
     - free; each victim gets one back-invalidation and no tracked line is lost
   * - Order of back-invalidations against responses of other lines
     - free
   * - Order of back-invalidations against eviction notices
     - free
   * - Response queue full (`rsp_ready` low)
     - lookups stop being accepted; nothing is dropped
   * - Back-invalidation queue full (`binv_ready` low)
     - walks stop at their commit; allocating lookups then stop being accepted
   * - Eviction queue full
     - `evt_ready` low; lookups go on

Registers
---------

The register block is an APB4 completer on `pclk`, with 32-bit data and a
12-bit address. Accesses have wait states (`pready` low) while the request
crosses to the core clock and back. `pprot` is ignored. For a write, a byte
lane whose `pstrb` bit is 0 keeps its value. An unmapped address, or an access
that the table forbids, ends with `pslverr` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - [0] ENABLE, reset 1. [1] INIT, write 1 to initialize again, reads 0.
   * - 0x004
     - STATUS
     - read
     - [0] IDLE, nothing in flight or queued anywhere. [1] EMPTY, VALID_COUNT is 0.
   * - 0x008
     - VALID_COUNT
     - read
     - [13:0] number of entries written valid, poisoned ones included
   * - 0x00C
     - CONFIG
     - read
     - [3:0] number of walk contexts
   * - 0x010 to 0x01C
     - KEY0 to KEY3
     - read/write
     - [10:0] hash key of way 0 to 3, reset 0
   * - 0x020
     - CORRECTED
     - read, write clears
     - [31:0] reads that corrected a single-bit error, saturating
   * - 0x024
     - UNCORRECTABLE
     - read, write clears
     - [31:0] reads that found an uncorrectable error, saturating
   * - 0x028
     - ERROR_LOG
     - read, write clears
     - first error since cleared: [31] VALID, [30] UNCORRECTABLE, [12:11] way, [10:0] index.
       Of errors found in one cycle, the log takes the one in the lowest way,
       and in that way the one in bank 0.
   * - 0x030
     - INJECT_LO
     - read/write
     - mask of code bits [31:0], reset 0
   * - 0x034
     - INJECT_HI
     - read/write
     - mask of code bits [63:32], reset 0
   * - 0x038
     - INJECT_CTRL
     - read/write
     - [0] ARM, reset 0. The mask is XORed into the code word of the next
       entry written by an allocation, a move or an eviction, and ARM then
       reads 0. In a commit that writes a moved line and the new line, the new
       line's entry takes the mask.

A write to KEY0 to KEY3 is accepted only while ENABLE is 0, IDLE is 1 and
VALID_COUNT is 0. A write of CTRL with INIT set is accepted only while ENABLE is
0 and IDLE is 1. Initialization writes every entry invalid, so VALID_COUNT is 0
and every poisoned entry is gone when it ends. INIT leaves CORRECTED,
UNCORRECTABLE and ERROR_LOG unchanged. A request accepted while initialization
runs is applied after it. Any access while the core clock domain is in reset
or initializing ends with `pslverr`. Reserved bits read 0. An address whose
two low bits are not zero is unmapped. A write to a read-only register is
ignored without an error. `prdata` is 0 when `pslverr` is high. A transfer is
answered in the access phase, at the earliest in the cycle after PSEL was
first seen high.

While ENABLE is 0, `lkp_ready` and `evt_ready` are low. Requests that were
already accepted complete normally, so you can wait for IDLE after clearing
ENABLE.

When several reads report errors in one cycle, CORRECTED and UNCORRECTABLE
count each of them. A single-bit error is corrected on every read of the entry
and counted each time, until the entry is written again. Reads by lookups, by
walks (a walk's re-read included) and by the eviction engine are counted, and
the refresh reads of the image queues are not. A move writes the entry
corrected.

A write to CORRECTED, UNCORRECTABLE or ERROR_LOG clears the byte lanes that
`pstrb` selects, whatever the written data. VALID and UNCORRECTABLE of
ERROR_LOG are in lane 3, so the log takes a new error only after a write with
`pstrb[3]` high.

Resets
------

Both resets are active low and may be asserted and released at any time,
asynchronously to either clock. Each clock must run while its reset is low.
`pclk` may stop while no APB transfer is open and neither reset is low. `clk`
may run at any rate from that of `pclk` up to 1.1 GHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - `rst_n`
     - 48 cycles of `clk` and 4 cycles of `pclk`
     - Clears every lookup, eviction, walk and queue (a request accepted
       before the reset gets no response or back-invalidation), and returns CTRL,
       the keys, the counters, the error log and the injection registers to
       their reset values. After it, the slice initializes every entry, with
       `lkp_ready` and `evt_ready` low, and then accepts requests.
   * - `presetn`
     - 4 cycles of `pclk`
     - Returns the APB completer to idle. A transfer in progress is abandoned.
       A core register access that had already begun completes, but its
       answer is dropped. Core registers and traffic are not affected.

The output of the reset synchronizer closes both request ports, and the core
reset follows one `clk` edge later. Take c1 as the first rising edge of `clk`
after `rst_n` falls, at which the synchronizer's first stage takes the low
level. Both request ports are ready at c1 to c3, so a request that either port
accepts on the first three edges is dropped with no response. The core reset
is asserted on c3 and takes effect at c4. From c4 until initialization ends,
both request ports are not ready, and from c5 every output valid is low. If
the first stage takes the low level only at c2, each of these edges comes one
later. Initialization takes 256 cycles of `clk` after the reset synchronizer
releases the core domain.

An APB transfer still waiting for the core when the core's reset takes effect
ends with `pslverr`. One that the core answered at least two `pclk` cycles
before then completes normally, and the reset then returns what it wrote to its
reset value. One answered later may end either way, because the answer and the
reset cross on separate synchronizers. Any new transfer ends with `pslverr`
until initialization has finished.

The APB completer opens a transfer in any cycle with PSEL high while none is
open, so an access that starts in the first `pclk` cycle after `presetn` rises
is served. The first lookup can be offered in any cycle. It is accepted in the
first cycle in which `lkp_ready` is high after initialization.
