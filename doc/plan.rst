Langholm-SF slice specification
===============================

Langholm-SF is one slice of the skewed-associative snoop filter of a 64-core
server processor built from 32 two-core modules. The chip has one slice at each
of its 32 home agents. A slice tracks 8,192 lines in four ways of 2,048 entries,
so the 32 slices together track 256K lines, the capacity of the modules'
512 KB L2 caches. The slice is one flat level, `sf_slice`, of about 50,000
placed standard cells and eight SRAM macros, built in ASAP7 on a seven-metal
stack (M1 to M7) for 1.1 GHz at the slow corner. It is flat because the macros
dominate the area and every bank path meets the front end within one cycle,
so a partition would only add boundary budgets.

What the ports and registers show is in the interface description
(Langholm-SF slice interface). This page says how the slice does it.

Entries, ways and the hash
--------------------------

Each way holds 2,048 entries in two banks. A bank is one `fakeram7_256x256`
macro of 256 rows of 256 bits, and each row holds four 64-bit entries.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - presence, one bit for each module
   * - [55:32]
     - tag, line address bits 34:11
   * - [56]
     - valid
   * - [63:57]
     - (64,57) SEC-DED check byte

The code is an extended Hamming code. Data bit i (the 57 bits [56:0]) takes the
i-th Hamming position from 1 to 63 that is not a power of two. Check bit c
(entry bit 57 + c, for c from 0 to 5) is the XOR of the data bits whose
position has bit c set. Entry bit 63 is the XOR of bits [62:0]. On a read, a
set overall parity with any syndrome is a single error and is corrected, and a
clear parity with a non-zero syndrome is an uncorrectable error. An all-zero
entry is an invalid entry with correct check bits, so initialization writes
zero rows.

Way w places line a at index `idx_w = a[10:0] ^ H_w(a[34:11]) ^ K_w`, where
`H_w` is a fixed 11 by 24 XOR matrix and `K_w` the 11-bit key register of the
way. The bank is the parity of the index (`^idx`), the row `idx[9:2]` and
the slot `idx[1:0]`, so slot s of a row is bits [64s+63:64s], and row r, slot
s of bank b holds index `{b ^ ^{r, s}, r, s}`. With the parity as the bank,
lines that differ in one address bit below bit 11 lie in opposite banks of
every way, so a run of consecutive lines alternates between the two banks of
each way rather than reading one of them in every cycle. Because the tag and the index give back
`a[10:0]`, a walk rebuilds a candidate's full address from its tag and its
position. The columns of each matrix below are given for tag bits 0 to 23, in
hexadecimal. Every `H_w` and every `H_w ^ H_v` has full rank, so the lines
that share a position in one way spread over every index of each other way.
Two lines can still share a position in two ways, because each of these
matrices leaves 13 tag dimensions unmapped.

::

   H_0  4ec 676 33b 59e 2cf 564 6b2 759 3af 5d4 6ea 775
        3b9 5df 2ec 576 2bb 55e 2af 154 4aa 655 329 597
   H_1  2c8 564 6b2 359 5af 6d4 36a 1b5 0d9 06f 034 01a
        00d 005 401 603 302 181 0c3 062 031 01b 00e 007
   H_2  400 200 100 480 240 120 090 448 624 712 789 3c7
        5e0 6f0 378 5bc 6de 36f 5b4 6da 36d 5b5 6d9 76f
   H_3  3b4 1da 0ed 075 039 41f 20c 106 083 042 421 613
        30a 185 4c1 263 532 699 74f 7a4 3d2 5e9 6f7 778

The columns are printed by `model/hash_matrices.py`, which also checks the
ranks, and `rtl/sf_hash_pkg.sv` is generated from it.

Memories
--------

Each bank is held by the wrapper `sf_sram`. The macro does one read or one
write a cycle, has no write mask, and gives its data 218 ps after `clk` in its
typical-only Liberty. The project's model of the macro returns the old row
during a write and an unknown output after a cycle with `ce_in` low, as the
kit's model does, so the design captures the output only in the cycle after a
read. Because there is no write mask, every write is a whole row.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Hashing and front end
     - `sf_hash`, `sf_front`
     - four hashes, the hold check, credits, way select and response
   * - Bank read paths (8)
     - `sf_bank`, `sf_arbiter`
     - arbiter beside the macro, row register, write bypass, slot select,
       SEC-DED correction, tag compare, sharer count, local update, image queue
   * - Way write buffers (4)
     - `sf_way_writes`
     - slot-sized writes of a way's two banks that wait for an image-queue entry
   * - Replacement walk
     - `sf_walk`, one a context
     - 16 candidates in two levels and the fewest-sharer choice
   * - Move unit
     - `sf_move`
     - lock table, allocation queue, background read and write ports, commit,
       back-invalidation queue
   * - Eviction engine
     - `sf_evict`
     - eviction queue and the read and update of one notice at a time
   * - Queues
     - `sf_fifo`
     - response, back-invalidation and eviction queues and skid buffers
   * - Register block
     - `sf_apb_regs`
     - APB4 completer, clock-domain handshake, configuration and counters

Pipeline
--------

A lookup passes eight registered stages, and its response is valid eight
cycles after its handshake when nothing contends. The macro's own input
registers are stage G. Stage M has no register of its own: its way select
writes the response queue and the allocation queue directly, so the queue's
output register is stage R.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - A
     - west edge
     - port register, a two-entry skid buffer so that ready is a flop
   * - H
     - front end
     - hashes, hold check, a credit in every queue the lookup may fill
   * - D
     - bank channel
     - transport to the banks of its four positions
   * - G
     - bank channel
     - the lookup wins its bank unless initialization runs, the arbiter gives
       the other banks, and every bank in a cycle that H left free, to
       background requests and drives the macro pins
   * - X
     - bank channel
     - macro output merged slot by slot with the buffered writes into the row
       register
   * - C
     - bank channel
     - slot select, correction, tag compare, sharer count, new entry for a hit
       that changes
   * - T
     - over the macros
     - transport of each way's result to the front end
   * - M
     - front end
     - way select, response, miss into the allocation queue
   * - R
     - west edge
     - response queue output register

Background requests are the walks' candidate reads, the eviction engine's
reads, the image queues' refresh reads and drains. They share the bank read
path and come back tagged with their requester. Only stage H stalls. A lookup
that passes H completes, because H takes a credit in every queue it can fill.

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Credit taken at H
     - Credit returned
   * - Response queue
     - 16
     - every lookup
     - when the response transfers
   * - Allocation queue
     - 8
     - READ_SHARED and READ_UNIQUE
     - at M if the lookup does not allocate, else when a walk takes the entry
   * - Way write buffer, each way
     - 6
     - one in each of the four ways
     - at C by the ways that do not buffer a write, else when the entry leaves
       the buffer

The front end keeps the line address of every lookup from H to T so that the
hold check and the walks can see the lookups in flight.

Ordering rules
--------------

These rules, with the bank write path below, are all the stalls and bypasses
of the design. Age is the order of acceptance at the ports, and a lookup and an
eviction accepted in the same cycle are ordered eviction first. A lookup has
passed M once its response and any allocation are queued.

1. Stage H holds a lookup while an older lookup of the same line has passed H
   and not yet passed M, while an older eviction of that line is queued or in
   flight, and while the line is in the allocation queue or locked by a walk.
   The window is continuous, because a miss enters the allocation queue on the
   edge on which it passes M.
2. The eviction engine holds the oldest eviction while an older lookup has not
   yet passed M, while its line is in the allocation queue, and while one of
   its positions is locked by a walk. It never holds an eviction behind a
   younger lookup. It holds behind older lookups of every line, not only of
   its own, which is simpler and costs little at one notice every 16 cycles.
   It handles one notice at a time. The notice is in flight from its first
   read until its write has entered the way write buffer.
3. A hit that changes its entry is written by its own bank. The bank places
   the row image that it read, with the new entry in its slot, into its image
   queue. If the image queue can't take it, or the way write buffer still holds
   a write for that bank, the slot-sized write goes into the way write buffer.
4. Each bank's image queue keeps up to two full-row images with a dirty mask a
   slot, and one entry a row at most. A write to a row already queued merges
   into that entry, unless the entry is being written to the macro in that
   cycle. An entry that is written to the macro in a cycle can take a new
   write in that same cycle. Every read of the bank takes, for each slot of the row, the youngest
   of the way write buffer's writes, the image queue's dirty slot and the
   macro output. An entry made from a way-buffer write has no image, and a
   refresh read fills its clean slots from the macro before it drains. A read
   merges the queues as they stood at the start of its X cycle, so an image
   whose row took a write during that cycle, or whose row's entry drains
   before the image is queued, is not fresh and is refreshed before it
   drains.
5. A walk locks its new line, the four level-one occupants that it may move
   and the new line's four positions when it starts. Every line and every
   position, empty ones included, has at most one owning walk, and the lock
   table grants one walk's request a cycle. The table holds positions, and a
   line is locked through the position where the walk read it. A lock is
   visible to H and to the
   eviction engine in the cycle in which it is set. The walk then waits until
   no request of a locked line that had passed H, and no eviction of it, is
   still in flight, and reads its positions again. It never waits for a
   request that H is holding, and never waits for another walk while it holds
   locks. After it has chosen, it locks the victim and its position, waits in
   the same way, and reads the victim's position again. If an entry that it
   will move or evict differs from what it chose on, it releases its locks and
   walks again. The commit writes the moved line at the victim's position and
   the new line at the moved line's old position, and queues the victim's
   back-invalidation. The new line's and the moved line's locks are released
   once the writes are in the way write buffers. The victim's lock is released
   only when its back-invalidation has been accepted.
6. A miss whose level-one positions include an empty one, which its own lock
   keeps unreserved, inserts there through the same lock and commit sequence
   without level-two reads.
7. A back-invalidation is offered at the port only after the responses of
   every earlier lookup of the victim have transferred.

Rule 5 differs from a walk that trusts the occupants stored with its miss.
Those copies can be older than a hit that has since added a sharer, so the
walk always reads the entries again under its locks. Rule 7 keeps a response
that still waits in the response queue from arriving after the
back-invalidation of the same line, which would leave a module holding a line
that the filter no longer tracks.

The pipeline model of `make model` follows these rules cycle by cycle in two
ways of one bank each, and one row in each bank. In it, a hit or a way-buffer
write that meets the drain of its row's entry takes that entry as a new one in
the same cycle, and a hit's image there is refreshed before it drains, as is
an image whose row took a write or drained during its X cycle. Because a bank
has one row, the model's image queue is never full, so it does not reach a
write of another row that takes a draining entry, or a hit that a full queue
sends to the way write buffer. The model's image also takes its other slots
from the merged row, where the bank keeps the raw macro row, so the model does
not show why an image whose row drained in its X cycle must be refreshed.

Replacement walk
----------------

Each of the W walk contexts takes the oldest miss from the allocation queue.
A miss of line N for module m has positions `p_w` in the four ways, with
occupants `O_w`.

1. If one of the `p_w` is poisoned, the walk ends without a write, because
   every lookup of N is then answered with every bit set.
2. If some `O_w` is empty, N is written at the first such way in the order
   s, s + 1, s + 2, s + 3 (modulo 4). The starting way s is the XOR of the
   address's bit pairs, `a[1:0] ^ a[3:2] ^ ... ^ a[33:32] ^ a[34]`, so new
   lines spread over the four ways of a lightly filled table, and any four
   consecutive lines from a multiple of four start in four different ways.
3. Otherwise each occupant's positions in the three other ways are read. A
   position that is one of N's own is skipped. These are the level-two
   candidates.
4. The candidates are numbered: level one w as w, and level two (w, v) as
   4 + 3w + j for the j-th way v other than w, in ascending order. A level-one
   candidate costs the sharer count of `O_w`. A level-two candidate costs 0 when
   its position is empty and the sharer count of its occupant V otherwise. A
   poisoned candidate, or one whose line or position another walk owns, is not
   eligible. The walk picks the lowest cost, and the lowest number among equal
   costs.
5. A level-one choice back-invalidates `O_w` and writes N at `p_w`. A level-two
   choice writes `O_w` at its position in way v, writes N at `p_w`, and
   back-invalidates V if it was valid.

When no candidate is eligible, the walk releases its locks and starts again.
The allocation queue holds each miss with its four level-one occupants' tags,
which the walk uses only to choose the lines that it locks first.

Bank write path
---------------

Each bank's arbiter gives the macro, in order of priority, to initialization,
to the lookup of stage D, and then alternately to the image queue (a drain or
a refresh read) and to the oldest background read, with the image queue first
when it is full. The macro is enabled only in a cycle with an access. The way
write buffer hands its oldest write to its bank's image queue, one a cycle.

Because the lookup always wins, a stream of lookups that reads one bank in
every cycle would keep that bank's background requests out for as long as it
lasts. Each arbiter therefore counts the cycles in which a background request
waits without a grant, and at 16 it reports the bank as starved to the front
end. Stage H then passes no lookup for one cycle, which frees every bank two
cycles later. Any cycle in which H passes nothing frees the banks in the same
way, so after such a cycle H waits three cycles, the time that the report
takes to clear, before it leaves another free cycle. A bank with a background
request waiting therefore grants one at least once in every 20 cycles, so
every walk and every eviction notice finishes in a bounded time whatever the
lookups read. The report needs 16 busy cycles in a row, which random traffic
almost never gives, so it costs the workload nothing measurable.

Throughput
----------

The slice accepts a lookup a cycle unless stage H stalls. H stalls for the
ordering rules, for a credit, or for a free cycle that a starved bank needs.
At one lookup a cycle, five lookups hold a way-buffer credit between H and C,
so a single write that waits in any way write buffer stalls H. Such a write
comes from a hit that finds its bank's image queue full, which the queue's
reuse of an entry in the cycle that it drains keeps rare. A hit that changes
its entry needs a cycle in which no lookup reads its bank, and a lookup reads
one bank of every way, so each bank is free in about half the cycles. Hits
that write spread over the eight banks then need about one free cycle in
eight of each bank, which leaves room.

Each bound of 0.97 is an average over 8,000 lookups or more. Over 800
lookups, a READ_UNIQUE stream of the rate A traffic was accepted at 0.940 to
0.967 a cycle at five of 33 random starts, and ten such streams in a row, 8,000
lookups after one fill, at 0.983 to 0.990 at each of eight starts (a testbench
probe of the release 1.5 RTL that the bench does not keep). The testbench
measures each rate over a shorter stream, which is stricter than the bound:
the workload's 4,000-cycle window, 800 lookups in each rate A case (three
starts) and 768 in each rate B case. Each run named here fails under 0.97 over
its own stream, or under its other bound.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Bound, lookups a cycle
     - Testbench run, case
   * - Workload: a filter at least 90% full, W allocating misses in 32
       lookups, a notice every 16 cycles
     - at least 0.97, averaged over 8,000 lookups or more
     - `+test=workload`
   * - 200 random lines allocated one at a time from empty, then a hit that
       changes its entry every cycle, no line twice in 16 lookups
     - at least 0.97, averaged over 8,000 lookups or more
     - `+test=bandwidth`, cases rate A
   * - 256 consecutive lines from a multiple of 1,024, allocated one at a
       time, then READ_SHARED or READ_UNIQUE of each in turn, three times over,
       every hit changing its entry
     - at least 0.97, averaged over 8,000 lookups or more
     - `+test=bandwidth`, cases rate B
   * - Lines chosen by their positions so that every hit that changes its
       entry writes one bank
     - at least 0.33. Every lookup then reads that bank, so its writes get
       only the cycles that H leaves free, and about one lookup in three
       passes
     - `+test=bandwidth`, case R11
   * - A query a cycle of lines chosen so that every lookup reads the banks
       of a walk's whole neighbourhood, then a notice offered every cycle
     - the walk's back-invalidation within 400 cycles, and at least 20
       notices taken in 2,000 cycles
     - `+test=bandwidth`, cases starve

Size and walk contexts
----------------------

The number of walk contexts W sets the allocation rate, W allocations every
32 cycles, and is the unit that moves the logic size most. It is set by the
first synthesis of the full RTL, to come nearest 50,000 placed standard cells
within the allowed range of 2 to 6. That synthesis, at W = 4, gave 123,238
cells and 19,786 flops. A walk context is about 8,000 cells, so no W in the
range comes near the plan, and W = 2 comes nearest. The slice is built with
W = 2, and the workload then offers one lookup in 16 to an untracked line.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Bank paths, 8
     - 51,821
     - 9,640
   * - Walk contexts, 2
     - 16,592
     - 2,884
   * - Way write buffers, 4
     - 14,072
     - 1,884
   * - Move unit
     - 12,318
     - 2,199
   * - Front end
     - 5,973
     - 1,313
   * - Eviction engine
     - 4,031
     - 601
   * - Register block
     - 1,709
     - 410
   * - Top level, reset synchronizer and transport gates
     - 2,140
     - 262
   * - Total
     - 108,656
     - 19,193

The figures are from the synthesis report (`units.txt`) of the RTL at W = 2,
run `pass-10`. The first synthesis of the full RTL at W = 2 (run `pass-3`) gave
104,208 cells and 19,105 flops, before the changes that spread hit writes over
the banks, bound background waits, add the reset port stage and shorten the
bank's merge and the front end's pass paths. In that first synthesis about
14,500 of the cells were inverters behind the flops' QN outputs, and 10,900
were buffers. Each bank path is 6,395 to 6,495 cells, more than twice the
plan, because the two image-queue rows, the raw row register and the pipeline
registers alone are near the planned budget of a bank.

The planned size is therefore about 105,000 synthesized cells at W = 2, not
the 50,000 of the statement of work, and the ceiling on synthesized cells is
twice that. Clock, hold and repair buffers take the placed count to about
115,000.

Resets and initialization
-------------------------

ASAP7 scan flops have no asynchronous reset, so both clock domains use
synchronous resets behind two-stage reset synchronizers, `rst_n` into the core
domain and `presetn` into the APB domain. In test mode each synchronizer is
bypassed, so the tester controls the reset directly. The output of the core
synchronizer closes both request ports, and one more flop behind it resets the
rest of the core a `clk` edge later. The ready flops therefore load the closed
state on the edge that asserts the core reset, and a port is never ready on an
edge at which the logic behind it is in reset, however the first stage
settles. No first stage of a synchronizer feeds any flop but its own second
stage.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - `rst_n`
     - 48 `clk` cycles and 4 `pclk` cycles
     - two cycles of the synchronizer, the port stage and every pipeline
       stage, and three
       `pclk` edges so that the APB side sees the core in reset and ends a
       waiting transfer
   * - `presetn`
     - 4 `pclk` cycles
     - two cycles of the synchronizer, and enough for the core side to see the
       request fall

A reset of the core domain alone clears all traffic and the core registers
(CTRL, keys, counters, error log and injection), and initialization then
writes zeros to all 256 rows of all eight banks in parallel, with both request
ports not ready. A transfer that the APB side is waiting on ends with PSLVERR.
A reset of the APB domain alone returns the completer to idle and leaves the
core untouched. A core access that had already begun completes and its answer
is dropped, because the four-phase handshake only ends when the APB side has
dropped its request.

The register block answers in the APB domain and reaches the core registers
through a request and acknowledge handshake with held fields. The request and
the acknowledge are levels, each through a two-stage synchronizer, and the
held address, data and answer are stable while they are seen. A level that
says the core is out of reset crosses the same way, so the APB side can end a
transfer with PSLVERR when the core is in reset.

Reset cases
-----------

The reset cases of the testbench run in `+test=resets +power_up=staged
+verilator+rand+reset+2` and in the two APB runs. In a case at the minimum, a
reset is held low for exactly the minimum number of rising edges of each clock
that its minimum names (48 of `clk` and 4 of `pclk` for `rst_n`, 4 of `pclk`
for `presetn`). It falls and rises at a random point within a cycle, so its
low time can be up to half a cycle shorter than the minimum. The bench judges
the request ports and output valids from the fifth `clk` cycle of `rst_n` low,
and `pready` from the third `pclk` edge of `presetn` low, which leaves room
for the synchronizer stages, the core's port stage and the output flop.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Case
     - Run
     - What it drives and checks
   * - `rst_n` alone in mid-traffic
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases
       `rst_n alone in mid-traffic` and `rst_n alone at its minimum`
     - Random lookups and notices with both result readies random, then
       `rst_n`. In the second case two walks hold a back-invalidation with
       `binv_ready` low, eight accepted lookups are unanswered with
       `rsp_ready` low (one of them a lookup of the victim that waits at H),
       and every writable core register is away from its reset value. The
       bench checks that the ports stay quiet in reset and during the 256
       cycles of initialization, that no response or back-invalidation of a
       request from before the reset arrives, that every core register reads
       its reset value and old lines miss, and that later traffic matches the
       model.
   * - Requests as `rst_n` falls
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, case `rst_n
       window`
     - A new lookup and a new notice in every cycle, with both result readies
       high, while `rst_n` falls between two `clk` edges and is held at its
       minimum. Both request ports must be ready on the first three edges
       after the fall and on no later one, every output valid must be low
       from the fifth, and the lookups taken on the first three edges must get
       no response.
   * - `presetn` alone in mid-traffic
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases
       `presetn alone in mid-traffic` and `presetn sweep`
     - `presetn` during an APB write while core traffic runs. The bench
       checks that every response matches the model, that the core registers
       keep their values, that the abandoned write leaves its register at the
       old or the new value, and that the next access is served.
   * - Access in the first cycle after `rst_n`
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases `R9`
       and `rst_n alone at its minimum`; `+test=apb +power_up=together
       +verilator+rand+reset+2` and `+test=apb +period_ns=7.3
       +pclk_phase_ns=1.17`, case `PSLVERR: accesses during core reset and
       initialization`
     - A lookup and a notice offered from the first `clk` cycle after `rst_n`
       rises, and again from within the reset. Each must be accepted in the
       first cycle in which its own ready is high, at least 256 cycles after
       the release. An APB read in the first `pclk` cycle must end with
       PSLVERR, and a read opened as the request ports rise must be served.
   * - Access in the first cycle after `presetn`
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases
       `presetn alone at its minimum` and `presetn sweep`; both APB runs,
       case `R9`
     - A read held on the bus (PSEL and PENABLE high) through `presetn` gets
       no PREADY in reset and is then served with the register's value. A
       read opened in the first `pclk` cycle after `presetn` is served. A
       lookup and a notice offered as `presetn` rises are accepted by the
       second rising edge of `clk`, and both request ports stay ready while
       `presetn` is low.
   * - Each reset alone at its minimum
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, every `rst_n`
       and `presetn` case above and the power-up
     - Every reset of the run is at its minimum. The checks are those of the
       rows above.
   * - Both resets together at their minimum
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases `both
       resets together at their minimum length, from random traffic` and
       `both resets sweep`; `+test=apb +power_up=together
       +verilator+rand+reset+2`, power-up
     - Both resets in random traffic, over each cycle of an APB write, and
       from the first edge of the run. The first access after `presetn` must
       end with PSLVERR while the core is in reset or initializing, and every
       core register must then read its reset value.
   * - From a random start state
     - `+test=apb +power_up=together +verilator+rand+reset+2` and
       `+test=resets +power_up=staged +verilator+rand+reset+2`, power-up
     - Verilator gives every variable of the design and of the macro model
       a random value. The first run releases both resets at their minimum.
       The second applies `presetn` alone while the core runs unreset, then
       `rst_n` alone, with a read during `rst_n` that must end with PSLVERR.
       Both check every core register at its reset value before their cases
       start.
   * - In each cycle of an APB transfer
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, cases
       `rst_n sweep`, `presetn sweep` and `both resets sweep`
     - `rst_n`, and both resets together, at each `clk` offset from the rise
       of PSEL to two `pclk` cycles past the measured transfer. `presetn` at
       each `pclk` offset of a write. Each transfer must end with PSLVERR, be
       answered with the right data or be abandoned by `presetn`. After a step
       with `rst_n`, the injection register written before or by the transfer
       reads its reset value. After a step with `presetn` alone, the write has
       landed or not and the next read is served.

In the run of `+test=resets +power_up=staged +verilator+rand+reset+2` (seed
1), 13 of the 100 offsets of the `rst_n` sweep ended with PSLVERR and 87 were
answered. Of the 100 offsets of the sweep with both resets, 44 transfers were
abandoned and 56 answered. The write of the `presetn` sweep reached the core
at each of its 9 offsets.

Some cases are not covered. The `pclk` term of the `rst_n` minimum never
binds at the specified clocks, because 48 `clk` cycles outlast 4 `pclk`
cycles, so no run holds `rst_n` for 4 `pclk` cycles alone. At the specified
clock ratio, a write that the completer has opened always reaches the core
before `presetn` takes effect, so no run sees such a write dropped. Both runs
with a random start use Verilator seed 1 and therefore start from the same
state.

Mutants
-------

The sign-off's mutant check draws 30 mutants from the whole RTL and 20 from
its control logic. In the release 1.3 run four survived (24, 31, 92 and 100
of the draw). The `+test=bandwidth` run ends with the case `held bank`,
which catches mutant 100. Queries hold bank 2 in nearly every cycle, so its
background reads move only in the free cycles that a starved bank gets (see
Bank write path). Walk 0 fills the bank's request FIFO with its reads, and a
notice of an untracked line puts the eviction engine's read into the last
slot, ahead of walk 0's read of candidate 14. Walk 1 then chooses a free
candidate while its own level-two read of bank 2 still waits. The round robin
gives the credit of the first free cycle to walk 0, and the credit of the
second returns in the cycle in which walk 1 takes its next miss. A walk that
still requests its old read (the mutant) is granted it in that cycle, takes
the result as one of the new walk's, and moves an occupant to a position of
the old walk, so the predicted back-invalidation never arrives. The kill
rests on that exact cycle, and a later change of the pipeline's timing would
leave the case checking correct behaviour without exposing the mutant.

The `+test=backpressure` run ends with the case `aged notice in the ring`,
which catches the mutant that clears the eviction queue's aged flags outside
reset (mutant 5 of the release 1.5 draw). With `binv_ready` held low, a
second walk stops at its choice with its level-one positions locked, the
engine holds a notice of one of them, and three notices fill the queue's ring.
After 200 queries of other lines, queries of the three notices' lines must
wait behind them, because the 8-bit distance to their marks no longer tells
their age and only the sticky flag does. The mutated flag touches one ring
slot, so the case fills all three.

The other three survivors change no behaviour at the ports, apart from the
one case of mutant 92 that its row gives, for these reasons:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is equivalent
   * - 24, `result_id` bit 3 held at 1 in walk 0's level-two compare for
       candidate 3 on bank 2
     - Walk 0 only sends way 1 the identifiers 1, 4, 11 and 14 and a re-read
       of its choice, which is one of them, and the other requesters carry
       other identifier bits, so identifier 7 never returns on bank 2 and the
       compare is false in both versions.
   * - 30 (31 in the release 1.3 draw), `write_pointer` bit 0 held at 1 in
       the move unit's write arbiter
     - The pointer is reset to 0 and follows a one-hot grant, so it is 0, 1
       or 2. At 0 the other branch is taken, at 1 the bit is already set, and
       at 2 requester 0's distance goes from 1 to 0, which leaves the
       comparison with 2 false.
   * - 92, `main_result_valid` of bank 0 held at 1 in the enable of way 0's
       stage-T result register
     - The front end reads that register only for a lookup at stage M. The
       pipeline from H to M is fixed and a lookup wins its bank unless
       initialization runs, so the valid bit was set whenever the register is
       read, and it holds the same value in both versions. The exception is a
       lookup accepted on the edge on which an initialization by INIT starts.
       It reaches its bank during initialization and gets no result, and its
       allocation then takes way 0's hint from the register, which can differ
       between the versions. A walk checks its hints against its own reads, so
       the hint can change the timing at the ports but not what the walk
       writes.

On the RTL of run `pass-10` (commit `d694f5f`) with the case `aged notice
in the ring`, `signoff run --only mutants,coverage` caught 19 of 20 mutants of
the control logic and 28 of 30 of the whole RTL (two others of that draw
proved equivalent by the check itself), with the survivors 24, 30 and 92
above, and coverage reached 99.7% of the lines and 99.1% of the branches.
Without the case, mutant 5 survived as well. A bounded check of the write arbiter
alone, outside the repository, found the original and mutated grants of
mutant 30 equal by k-induction. The reasons for mutants 24 and 92 were worked out from the RTL
and were not proved.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - SDC name
     - Port
     - Functional
     - Scan shift
   * - Core
     - `core_clk`
     - `clk`
     - 0.909 ns
     - 10 ns
   * - APB
     - `apb_clk`
     - `pclk`
     - 10 ns, asynchronous to the core
     - 10 ns

Uncertainty is 27 ps for setup and 10 ps for hold. The modes are `func` and
`shift`. Every flop is a scan flop. There are eight core chains and one APB
chain (`scan_in[8]`, `scan_out[8]`), so no chain crosses a clock. Clock gates
are ASAP7 ICG cells behind the wrapper `sf_clock_gate`. Their test enable is
`scan_en` alone, so capture cycles use the functional enables and those
enables stay testable.

Scan is inserted by the project's own stages, because the flow's scan
replacement fails on ASAP7. Every DFFHQN is swapped for the SDFH of the same
drive and Vt between the floorplan and the power grid. SDFH has only an
inverted output, so each flop's data input keeps its net and every chain
inverts at each step. After placement the flops are stitched along a Hilbert
curve over the core into eight core chains of equal length and the APB chain.
A synchronizer's first stage is always followed in its scan chain by its own
second stage, so no chain ends on a first stage and no shift path leads from a
first stage to any other flop. After the clock tree is built, the chains are cut and stitched again so
that each one visits the flops of one leaf clock net in a single run. Shift
paths then cross from one leaf net to another only at those runs' ends, which
keeps the hold repair of the shift paths small. The first and last flops of a
core chain are port registers of `scan_in` and `scan_out`, held to the same
skew from the mean arrival as the data ports' registers, so each chain end
takes the flop of its chain nearest that end among those whose clock arrives
within 10 ps of the data port registers' mean (the first flop of chain 7 was
48.5 ps early in run `pass-10`).

Clock tree
----------

The core clock enters at `clk` on the west edge at mid-height and reaches
19,105 flops, 250 clock gates and the eight macros. The flops lie in four
kinds of region: the front-end band (about 8,900 flops), the two bank channels
(about 4,500 and 3,800) and the gap between the south and north banks of ways 1
and 2 (about 1,800). The way 0 and way 3 gaps hold almost none. The tree is
the project's own down to the flops, and every flop is seven stages below the
port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Where
   * - Trunk, three stages
     - BUFx16f SLVT
     - root at the port, a branch point, a front node and an east node
   * - Taps
     - BUFx16f SLVT
     - nine, at the middle of each quarter of the band, of each half of the two channels and of the gap
   * - Tap clusters
     - BUFx16f SLVT
     - up to 8 clock gates or group buffers each, at their centre
   * - Gate feeds and group buffers
     - BUFx12f SLVT
     - a feed at the centre of up to 8 gate copies, a group buffer at the
       centre of its flops
   * - Leaves
     - BUFx8 or BUFx12f SLVT below a group buffer, ICGx8DC SLVT below a gate feed
     - about 16 flops each, at k-means centres

The trunk runs along the middle of the core, in the gaps between the south and
north banks. The branch point (x = 154.5 um) is where the wire to the
front-end taps and the wire to the way 3 channel taps are equally long, about
178 um each. The front node, at the middle of the band, drives the band's four
taps. The east node, in the gap between ways 1 and 2, drives the four channel
taps and the gap tap. Every clock net above the leaves is routed on M5 to M7,
so its horizontal runs are on M6. The trunk has twice the minimum spacing on
M6 and M7 and three times the minimum width (96 nm) in the final route, which
gives its horizontal runs about 4 ohm/um. Twice the minimum width would be
even, and the rule deck forbids an even multiple of the minimum width across
an M6 or M7 shape shorter than 641 nm, which several trunk segments are. At that
resistance a BUFx16f stage is fastest at about 200 um of wire, so no run of
the trunk (152 um to the branch point, then 71 to 108 um) has a repeater. Only
the gap tap is nearer its node than the others, by about 108 um of wire, so its
input is about 15 ps early in the estimate below. M6 and M7 alone were tried
first, but the vertical runs of the 1,931 clock nets then crowded the M7 tracks
between the supply straps and global routing failed (run `pass-4`).

A clock gate whose flops lie in more than one tap's region is cloned, with the
same enable, for each further region that holds any of its flops, so every
local tree starts at one tap. The free-running flops of each region are driven
by group buffers of up to 64 flops, which stand where a clock gate would.
Every flop is then a tap, a tap cluster, a gate feed or group buffer and a
leaf below the trunk. A local net gets a leaf for every 16 flops and for every
40 um of its flops' half-perimeter, whichever gives more, each leaf at the
centre of its flops, so that a gate clone whose few flops are spread over its
region does not drive them through one long leaf net (run `pass-9`). The tree
builder is not used: in a trial, its tree below a tap and its root buffer and
two levels below a gate took 85 ps and up to 110 ps, against 20 to 36 ps for
each of the stages that replace them.

Below a clock gate the leaves are copies of the gate, each with the gate's
enable and test enable. The copies are cut into bands of at most eight by
height, and a buffer at the centre of each band (a gate feed) drives them,
since one BUFx12f feeding the 16 copies of a row register's gate gave 123 ps
of slew at their clock pins. The gate's clock then leads its flops by the gate's own delay.
With the gate above leaf buffers, as up to run `pass-10`, its clock led its
flops by about 130 ps at SS, and with about 75 ps of enable setup the enables
launched from flops of the late clock missed setup by up to 10.7 ps on that
run's final database. A leaf copy costs more enable wire, and the enable's
fanout grows with its flop count.

The delay budget by level at SS, with the 5% late derate, is as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage delay
     - Arrival at its output, SS
   * - Port and root buffer
     - 9 ps and 24 ps
     - 33 ps
   * - Root net (152 um) and branch buffer
     - 25 ps and 34 ps
     - 92 ps
   * - Branch net and front or east node
     - 9 to 13 ps and 33 to 39 ps
     - 138 to 140 ps
   * - Node net (up to 108 um) and tap
     - 9 to 26 ps and 34 ps
     - 178 to 202 ps
   * - Tap net and cluster buffer
     - up to 15 ps and 36 ps
     - 233 ps mean, 253 ps at most
   * - Clock gate or group buffer, with its input net
     - 20 to 24 ps
     - 263 ps mean, 283 ps at most
   * - Leaf buffer, with its input net
     - 30 ps
     - 296 ps mean, 330 ps at most

These are placement estimates of run `pass-4` with every clock net above the
leaves as M6 at default width, so they overstate the trunk, whose wire at
three times the minimum width has a third of that resistance. The latest flop (331.7 ps) is 18 ps inside the 350 ps limit, which
leaves room for the 5% early-late spread on the common trunk (about 10 ps) and
for routing detours on the local nets.

On the final layout of run `pass-7`, with extracted parasitics, the clock
check reads the following in both modes. That run built the tree again on
the floorplan with the smaller core-to-die margin, by the same queries, and
its patch ECO routed every clock net again with the trunk at 96 nm. The
latest flop is `fifo_row[28]` of bank 4 at SS, 26.1 ps inside the limit.

.. list-table::
   :header-rows: 1

   * - Figure, run pass-7, extracted
     - SS
     - FF
   * - Flop arrival
     - 250.0 to 323.9 ps, mean 285.7 ps
     - 167.0 to 238.4 ps, mean 201.2 ps
   * - Skew among flops
     - 73.9 ps
     - 71.4 ps
   * - Macro clock pins ahead of the mean flop
     - 15.8 to 46.1 ps
     - 21.9 to 35.1 ps
   * - Worst register clock pin slew
     - 48.8 ps
     - 40.4 ps
   * - Worst slew in the tree (a clock gate's clock pin at SS, a front-end
       cluster buffer's input at FF)
     - 97.6 ps
     - 95.2 ps

The APB clock has a tree of the same form below one tap. A root buffer at the
`pclk` port on the south edge drives the register block's clock gates and
group buffers through cluster buffers, and every APB flop is a leaf below its
gate or group buffer. In the same estimate `pclk` reaches its 94 register
clock pins at 99 to 105 ps with at most 22 ps of slew.

The macros' clock pins are taken off the clock net before the tree is built.
Each macro then gets its own buffer (BUFx8 or larger, since BUFx4 gave 65 ps of
slew on the macro's 25 fF clock pin) beside its clock pin, joined to the
register tree at the point that puts the macro closest to 30 ps ahead of the
mean flop arrival. The lead gives the macros' input hold time room at the fast
corner, and stages G and X have the setup time to spare. In run `pass-4` the
clock tree stage placed the macros 25 to 50 ps ahead of the mean flop.

Timing budgets
--------------

At SS, 0.63 V and 100 C with 5% OCV, a stage has about 750 ps for logic and
wire after clock-to-output, setup, uncertainty and derating. The macro output
takes 240 ps with the 10% derate on its typical-only view. The input and output
budgets are 364 ps on the lookup, eviction and response ports, 455 ps on the
back-invalidation port and 4 ns on APB. Insertion delay of the core clock is at
most 350 ps, including the macro clock pins. SLVT cells are at most 32% of
cells. Crossings are bounded at 0.9 ns.

Floorplan
---------

The outline is sized from the synthesized cells with their scan flops and
the eight macros, at a starting utilization of 52% and an aspect of 3:2, and
the die is held within the specification's 72,500 um2. The outline was set by
the RTL at its freeze: the synthesized cells took 13,868 um2, and the scan
flops added 1,393 um2, since each of the 19,105 SDFHx1 is 0.073 um2 larger
than the DFFHQNx1 that it replaces. With the macros' 22,344 um2 that is
37,605 um2, so the core is 329.24 by 219.51 um, both sides rounded down to
whole sites and rows. The core alone (72,271 um2) is under the 72,500 um2 goal
for the die, so the margin between core and die is kept small, 2 sites
(0.108 um) at the west and east edges and one row (0.27 um) at the south and
north. The die is then 329.454 by 220.05 um (72,496 um2).

The RTL of run `pass-10` synthesizes to 108,656 cells, whose area with the
scan flops is 15,588 um2. Sized at 52%, its core would make the die about
73,200 um2, so the floorplan stage takes one row at a time off the core until
the die fits the goal again. That gives back the same core, and the starting
utilization is 52.49%, which leaves the RTL 0.01 point of room under the
floorplan check's limit. The floorplan check measures the utilization on the
database with the scan flops in place, before the power grid, and holds it
within half a point of 52%.

The macros form four way columns in the east, each with bank 0 in the south
and bank 1 in the north. The upper macro of each column is mirrored about the
x axis, so both banks' control pins meet at mid-height. Way 0 is mirrored in y
and way 1 is not, so their pins face one 40 um channel between them. Ways 2
and 3 repeat this, and ways 1 and 2 stand back to back. The channels hold the
bank paths and their write buffers. The front end, the walk contexts and the
move unit fill a band of at least 70 um along the west edge, where the data pins are. The
register block sits in its south-west corner beside the APB pins.

.. list-table::
   :header-rows: 1

   * - From west to east
     - Width
   * - Front end band
     - 116.15 um, at least 70
   * - Way 0, mirrored in y
     - 33.25 um
   * - Channel for ways 0 and 1
     - 40 um
   * - Ways 1 and 2 (mirrored in y), back to back
     - 66.5 um
   * - Channel for ways 2 and 3
     - 40 um
   * - Way 3
     - 33.25 um

Signals route on M2 to M7, and east-west buses cross the macros on M6.

Power grid
----------

The grid is sized from the current of the sustained workload. Its power is
80.8 mW with 4 mW in each macro (run `pass-2`), which is 115 mA on each rail at
0.7 V, and a drop of 2.0% leaves 14 mV. The product has no metal above M7, so
power enters only at the south and north ends of the M7 straps, which are the
block's supply pins, and the rest of the 2.5% is left to the chip's grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch for each net
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps over the logic
     - 0.12 um
     - 2.7 um
   * - M5
     - vertical straps over each macro, on its M4 rails
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps over the whole core, macros included
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, the supply pins, 151 of `VDD` and 152 of `VSS`
     - 0.544 um
     - 2.16 um

Fed at both ends, M7 carries nearly all of each net's current along the
core's 219.5 um, and a 0.544 um strap has 0.74 ohm/um. In an OpenROAD
estimate after the clock tree (`scripts/ir_estimate.tcl`, see Power in
Langholm-SF slice integration), straps every 10.8 um dropped 3.52% and straps
every 2.16 um, which cover half of M7, dropped 1.37%. The sign-off's IR check
on the routed database of run `pass-8` read 1.56% on `VDD` and 1.55% on
`VSS`, under the block's share of 2.0%. The block routes only
a few millimetres of signal wire on M7, so the denser straps cost little
routing.

Locally the drop lies in the rails. An M1 and M2 rail pair has about
28 ohm/um, while an M5 strap has 3.9 ohm/um and an M6 strap 1.3 ohm/um, and
current in the straps runs at most half a pitch to the layer above. A row
draws about 0.4 uA for each micron of rail at the mean density, but a large
clock buffer draws about 40 uA at one point, so the rail length between a cell
and its nearest via stack to M5 sets the drop. With M5 straps every 2.7 um
that length is at most 1.35 um, and 40 uA over it and the via stack drops
about 2 mV (0.3%). Run `pass-2` had M5 straps every 5.4 um and dropped 4.23% on
VSS at one clock buffer, because the outermost rail of each gap between a south
and a north bank ended on the macros' placement halo. The core straps stopped
at the halo, so that rail was fed only along M1 and M2 from the channels, up to
38 um away. The macro grid's halo is now the placement halo at the pin sides
only and 0.54 um above and below the macros, so the core straps reach past
those rails.

Seven-metal technology
----------------------

A Python script derives the technology LEF and the flow's layer settings from
the installed ASAP7 platform by removing M8, M9 and their vias, and writes them
under `build/`. The kit's rule decks are used unchanged. A check fails if any
shape or via above M7 is in the routed database or the GDS.

RTL freeze
----------

The RTL is frozen from commit `845979b`, the last commit that changed a file
under `rtl/`. The first full pass through routing and sign-off called for no
RTL change: the misses that it left lie in the flow and the layout. After the
freeze, an RTL change must name in its commit message the report, review
finding or failing test that calls for it, and the testbench, mutants and
coverage must pass again before it lands. One such change has landed, commit
`598ff3f`: it removes the package functions `ecc_decode`, `line_index` and
`index_line`, which the coverage report of run `pass-1` showed that no module
calls, and leaves the netlist unchanged. Release 1.5 changes the RTL again,
each change with its failing testbench case: review findings R18 and R19
(commits `ce1a821` and `2021de4`: the parity bank, the insert order, the
starved-bank report and the image queue's reuse of a draining entry), clearing
writes that ignored PSTRB (`01f6d37`), and request ports that accepted a
transfer after `rst_n` had reached the core reset synchronizer (`5fca382`,
then the port stage of review finding R20 in `4fc2e75`). The timing misses of
runs `pass-8` and `pass-9` called for the changes of commits `4fc2e75`,
`5d255ee`, `ae61705` and `d694f5f`, which leave every port's behaviour and
every testbench figure unchanged.
