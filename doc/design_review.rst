Plan review
===========

The plan was reviewed against the statement of work before design work began,
in three passes: ordinary operation, limits and errors, and the budgets. A
second reading of the plan added R15 to R17, and a review of the bank and
insert rules against traffic that writes added R18 and R19. A review of the
reset rules against an `rst_n` that falls next to a `clk` edge added R20. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. A testbench run is named by its plusargs as the sign-off bench
runs it, and the case label is printed by that run as the case starts. The
pipeline and message models are the Murphi models of `make model`. A named
counterexample is a run of `make model-counterexamples` that restores the
faulty rule and must find its error. A run record is a file under `runs/`.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A READ_SHARED of N misses, a second one of N waits at H, and the walk
       for N waits for every request accepted before its locks, including the
       one at H, so H stalls for good.
     - high
     - A lock is visible to H in the cycle it is set, and a walk waits only
       for requests that had passed H (ordering rule 5).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, case R1. Pipeline model, counterexample
       `pipeline_walk_waits_at_h`.
   * - R2
     - Lookup, lookup and eviction of one line in consecutive cycles. The
       second lookup waits for the queued eviction, and the eviction waits for
       the second lookup.
     - high
     - Both rules hold only behind older requests, by acceptance order
       (rules 1 and 2).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, case R2. Pipeline model, counterexample
       `pipeline_holds_without_age`.
   * - R3
     - An eviction of a line that a walk has locked and validated reads the
       old entry and writes it back after the commit, so the new line is lost.
     - high
     - The eviction engine holds notices of locked lines and of lines in the
       allocation queue, and a walk waits for evictions in flight (rules 2
       and 5).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, cases `R3 victim`, `R3 moved line`, `R3 victim
       of a move` and `R3 victim emptied`, each at delays 1, 6 and 12.
       Pipeline model, counterexample `pipeline_evictions_ignore_locks`.
   * - R4
     - Two READ_SHARED of one untracked line in consecutive cycles both miss
       and allocate two entries.
     - medium
     - The same-line window lasts until the older lookup has passed M
       (rule 1).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, cases R4 and `window to M`. `+test=cases
       +cases=basic,keys,inject,same_line +pclk_period_ns=2.5`, case file
       `same_line`. Pipeline model, counterexample
       `pipeline_window_before_m`.
   * - R5
     - A key write on a slice that holds entries makes every line hash
       elsewhere.
     - high
     - A key write is accepted only while the slice is disabled, idle and
       empty, and INIT empties it.
     - `+test=apb +power_up=together +verilator+rand+reset+2` and
       `+test=apb +period_ns=7.3 +pclk_phase_ns=1.17`, case R5.
   * - R6
     - A lookup that shares a poisoned position writes its own line over the
       poisoned entry, and the poisoned line's holder is never snooped again.
     - high
     - A poisoned entry is never matched, written, moved or chosen until
       initialization.
     - `+test=errors +pclk_period_ns=2.5`, cases R6, `R6 poisoned candidate`
       (eight candidates in each walk context) and `R6 poisoned level one`.
       `+test=cases +cases=basic,keys,inject,same_line +pclk_period_ns=2.5`,
       case file `inject`.
   * - R7
     - A home agent that holds `binv_ready` until a lookup's response never
       gets one, because the lookup waits for the victim's lock.
     - high
     - The interface requires `binv_ready` not to wait for any lookup,
       response or eviction notice.
     - `+test=backpressure`, case R7. Pipeline model, counterexample
       `pipeline_binv_waits_response`. Message model, counterexample
       `messages_binv_waits_response`.
   * - R8
     - With the clock-gate test pin on `test_mode`, every gate passes the
       clock in capture and a stuck enable is never observed.
     - medium
     - The test pin is driven by `scan_en` alone.
     - In run record `runs/pass-2.rst` the floorplan check, which checks the
       test enable of every clock gate, passed on the final layout, and the
       scan shift simulation passed on all nine chains of the final netlist.
       In `runs/pass-1.rst` the clock gate check failed, as it should, on a
       gate whose test enable was moved off `scan_en`.
   * - R9
     - An APB SETUP in the first cycles after `presetn` rises is lost if only a
       SETUP can open a transfer.
     - medium
     - A transfer opens in any cycle with PSEL high while none is open.
     - `+test=apb +power_up=together +verilator+rand+reset+2` and
       `+test=apb +period_ns=7.3 +pclk_phase_ns=1.17`, case R9 (`presetn`).
       `+test=resets +power_up=staged +verilator+rand+reset+2`, cases R9
       (`rst_n`) and `presetn alone at its minimum` (PSEL held through
       `presetn`).
   * - R10
     - Six walk contexts exceed the bank bandwidth.
     - high
     - The load is stated as a function of W, and W above 4 needs fewer bank
       accesses per allocation.
     - `+test=workload` at W = 2, which fails under 0.97 lookups a cycle or
       0.97 of W/32 allocations a cycle. No run builds W above 4.
   * - R11
     - Write credits for full-row queues stall most lookups.
     - high
     - H takes one credit in each way's slot-sized write buffer, returned at
       C by the ways that don't write (rules 3 and 4).
     - `+test=workload`, figure `lookups_per_cycle` (0.9752, at least 0.97).
       `+test=bandwidth`, case R11, checks hit updates in one bank against
       the model and fails under 0.33 lookups a cycle, the stated limit of
       lines chosen to share one bank.
   * - R12
     - Walks take about as long as the rated allocation interval, so the
       allocation queue fills.
     - high
     - A walk must average at most 24 cycles.
     - `+test=workload`, figure `allocations_per_cycle` (0.06125, at least
       0.97 of 2/32). The figure `walk_cycles_mean` is printed against 24
       without failing the run and reads 32.12, so the limit is not met.
   * - R13
     - The allocation queue does not fit the move unit's flop budget.
     - medium
     - The queue holds only the level-one tags, which the walk reads again
       under its locks.
     - Run record `runs/trial-1.rst`, the per-unit count of the first
       synthesis (move unit 15,839 cells and 1,601 flops at W = 4). The
       record gives no flop budget to compare with.
   * - R14
     - The buffer estimate leaves out hold repair on 266 macro inputs a bank.
     - medium
     - Macro clock pins about 30 ps ahead of the flops.
     - In run records `runs/pass-1.rst` and `runs/pass-2.rst`, hold repair
       inserted 2,485 buffers after the clock tree, 904 HB cells on the
       reordered shift paths, and 23 (pass 1) or 11 (pass 2) buffers at
       global route. Neither record states the lead of the macro clock
       pins.
   * - R15
     - A walk moves a level-one occupant with the presence that its miss read,
       after a hit of that line has added a sharer, so the new sharer is never
       snooped.
     - high
     - A walk always reads the entries that it will move or evict again under
       its locks, after the requests in flight have left (rule 5).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, cases `S1 victim` and `S1 moved`. Pipeline
       model, counterexample `pipeline_stored_occupants`.
   * - R16
     - Two walks choose the same victim position, and one relocated line is
       overwritten without a back-invalidation.
     - high
     - Every line and position has at most one owning walk, and a walk never
       waits for another walk while it holds locks (rule 5).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, cases S2, `S4 level two` and `S4 own position`.
       `+test=workload`, case S2 at a full filter. Pipeline model,
       counterexample `pipeline_shared_positions`.
   * - R17
     - A back-invalidation of V transfers while the response that granted V to
       a module still waits in the response queue, so the module ends up
       holding an untracked line.
     - high
     - A back-invalidation is offered only after the responses of every
       earlier lookup of its line have transferred, and the home agent accepts
       responses without waiting for back-invalidations (rule 7).
     - `+test=ordering +pclk_period_ns=2.5` and `+test=ordering +seed=2
       +pclk_period_ns=2.5`, case S3. Message model, counterexample
       `messages_binv_order`. Pipeline model, counterexample
       `pipeline_binv_order`.
   * - R18
     - After a reset, 200 lines allocated one miss at a time nearly all land
       in way 0, and 256 consecutive lines share one bank of every way, so a
       stream of hits that add a sharer leaves their banks no free cycle for
       the writes, the way write buffers fill and about 0.6 lookups a cycle
       pass.
     - high
     - The bank is the parity of the index, an insert starts at a way given
       by the address, and an image queue entry that drains can take a new
       write in the same cycle (ordering rule 4).
     - `+test=bandwidth`, cases rate A and rate B, each failing under 0.97
       lookups a cycle.
   * - R19
     - A query a cycle of lines that share one bank of every way keeps every
       background read out of those banks, so a walk never commits and no
       eviction notice is taken while the stream lasts.
     - high
     - A bank reports a background request that has waited 16 cycles, and
       stage H then leaves a cycle free, so each bank grants a background
       request at least once in 20 cycles (Bank write path).
     - `+test=bandwidth`, cases `starve, walk` (back-invalidation within 400
       cycles) and `starve, notices` (at least 20 notices in 2,000 cycles).
   * - R20
     - `rst_n` falls just before a `clk` edge, so the first synchronizer
       stage goes metastable and settles late. When the ready flops of both
       request ports load that first stage directly, as they did to close on
       the edge that asserts the core reset, they can resolve a cycle after
       the second stage, so a lookup and a notice are accepted on the edge at
       which the core is already in reset and are dropped.
     - medium
     - The synchronizer output closes both ports, and one more flop resets
       the rest of the core a cycle later, so no first stage has a load but
       its second stage (Resets and initialization).
     - `+test=resets +power_up=staged +verilator+rand+reset+2`, case `rst_n
       window` (ports ready at c1 to c3 only, three lookups dropped). The
       sign-off's crossing check of `rst_n` and the floorplan check's item
       `reset synchronizer`.
