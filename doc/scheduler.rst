Rank scheduler
==============

Each rank partition turns the lookups it receives on ``lk_`` into DDR5 reads
on its DFI slice and hands the returned slices to the reduce lanes. The
lookups stay in index order from end to end, so the data comes back in the
order the lanes expect and carries no tag other than the bag's ``last``
flag.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Module
     - Function
   * - Configuration copy
     - core_clk
     - ``ndp_cfg_copy``
     - Captures ``cfg_`` writes, keeps the table bases and the timing set
   * - Ingress
     - core_clk
     - ``ndp_ingress``
     - Four-entry credit buffer, drop of invalid slots, burst address
   * - Lookup FIFO
     - core_clk to dfi_clk
     - ``ndp_lookup_fifo``
     - Eight entries of ``{last, burst address}``, Gray pointers
   * - Timing copy
     - dfi_clk
     - ``ndp_timing_copy``
     - dfi-side timing set, loaded as a held bus
   * - Scheduler
     - dfi_clk
     - ``ndp_scheduler``, ``ndp_lookahead``, ``ndp_bank_table``
     - Lookahead, bank table, rank timers, refresh and release, DFI commands
   * - Read-data FIFO
     - dfi_clk to core_clk
     - ``ndp_read_fifo``
     - Read reservation, last-flag queue, ``{last, 256 data bits}`` words

Ingress
-------

The top sends a lookup only while it holds a credit, so the four-entry
buffer never overflows. A lookup whose ``valid`` bit is low is dropped when
it reaches the head of the buffer. Every entry that leaves the buffer,
dropped or passed on, returns one ``lk_credit`` pulse, except while
``lk_abort`` is high or the dfi side is in reset.

The next stage registers the selected table base next to the row, and the
27-bit add happens on the way into the lookup FIFO. This keeps the 8:1 base
select and the adder in separate core_clk cycles. The burst address bits are
the DRAM fields of the interface's address map in place, so the FIFO word is
simply ``{last, row[15:0], column[5:0], bank[1:0], bank group[2:0]}``.

Commands and slots
------------------

A dfi_clk cycle carries four DRAM clocks. We split it into two command
slots. Phases 0 and 1 carry an ACT or a PREpb (on phase 1), and phases 2
and 3 a RD or a PREab or REFab (on phase 3). Every cycle can therefore issue one bank command and one RD. A
bank-spread stream needs one ACT, one PRE and one RD per lookup, and
``tCCD_S`` of 2 allows one RD every two cycles, so the bank slot is the
busier one and keeps up exactly.

Timing is counted in dfi_clk cycles between the cycles that carry the first
halves. A read holds the data bus for two dfi_clk cycles, so RDs are at
least two cycles apart even when ``TCCD_S`` or ``TCCD_L`` is set to 0 or 1.
Without this floor, reads one cycle apart make their ``rddata_en`` windows
overlap and one word of three is lost. Every timer loads its register value
less one when its command is issued and counts down to zero, and a command
may go when all the timers it depends on are zero.

.. list-table::
   :header-rows: 1

   * - Command
     - Issued when
   * - RD
     - Lookahead slot 0 is a row hit, ``tRCD`` has passed, ``tCCD_S`` and the
       group's ``tCCD_L`` are zero, and the read-data FIFO has space. During
       a refresh, only while ``close_wait`` runs.
   * - ACT
     - The entry is the oldest of its bank in the window, its bank is closed,
       ``tRC``, ``tRP``, ``tRRD_S``, the group's ``tRRD_L``, ``tFAW`` and
       ``tRFC`` allow
   * - PREpb
     - The entry is the oldest of its bank, its bank is open with another
       row, ``tRAS`` and ``tRTP`` allow
   * - PREab
     - Refresh with a bank open, or release; ``tRAS``, ``tRTP`` and ``tRFC``
       allow for every bank. A refresh also waits for ``close_wait``.
   * - REFab
     - Refresh with every bank closed; ``tRP`` and ``tRC`` of every bank and
       ``tRFC`` allow

Of all ACT and PRE candidates, the oldest entry wins. Only the oldest window
entry of a bank may open or close that bank, which is how we avoid closing a
row that an older entry still needs. A younger entry on the same bank waits,
and it becomes a candidate once the older one has been read.

Because the RD slot serves slot 0 only, reads leave in index order. While
slot 0 waits for its row, the bank slot opens and closes banks for the
entries behind it, which hides ``tRP`` and ``tRCD`` on a bank-spread stream.

Bank table and cached flags
---------------------------

The bank table holds, for each of the 32 banks, the open flag, the open row,
and two counters. ``act_wait`` counts ``tRC`` from the ACT and is raised to
``tRP`` by a PREpb. ``pre_wait`` counts ``tRAS`` from the ACT and is raised
to ``tRTP`` by each RD. There is no separate ``tRCD`` counter: while a bank
is open nothing but its ACT has loaded ``act_wait``, so ``tRCD`` has passed
once ``act_wait`` has fallen by ``tRCD``. For this the ACT loads the larger
of ``tRC`` and ``tRCD``. A PREab loads one rank-wide ``tRP`` counter instead
of touching every bank.

Reading the open row of 32 banks for each of 16 entries every cycle would be
far too large, so each window entry caches two flags, "bank open" and "row
hit". The fetch stage reads the table for the lookup it holds, and the
lookup enters the window in the next cycle. Every ACT, PREpb and PREab
updates the flags of every entry on the same bank, and also the flags that
the fetch stage has just read, so an entry inserted in the same cycle as a
command on its bank is still correct.

Everything from the registered window to the DFI registers and back into
the flags happens in one dfi_clk cycle, with no stall and no stale state.
This is the partition's longest path: from the rank timers through the
candidate flags, the oldest-first pick, the target select and the row
compare into the flags. A generic synthesis counts 39 two-input gate levels
on it, which should map to about 20 to 25 library levels, the most that
1.818 ns allows at the slow corner. It is the first path to check after
mapping. If it fails, the timer-ready flags can be registered one cycle
ahead.

Refresh and release
-------------------

``ndp_ownership`` keeps the refresh timer and the postponed count. The
scheduler starts a refresh when ``refresh_urgent`` is high, or when
``refresh_due`` is high and the lookahead and fetch stage are empty. It then
stops ACT, issues a PREab if any bank is open, and a REFab once every bank is
closed and the timers allow. The refresh request is cleared in the cycle after
each REFab, so it is taken again from the updated count and a single urgent
request never gives two REFabs.

The bank slot opens rows for the entries behind slot 0 right up to the cycle
in which a refresh starts, so a refresh usually finds rows that are open but
not yet read. We read them instead of closing them. A rank-wide counter,
``close_wait``, is loaded with max(tRAS, tRCD + 1) less one by every ACT.
While it runs, a refresh still lets slot 0 read an open row under the usual
RD conditions, and the refresh's PREab waits until it has run out. With tRCD
below tRAS, as in every DDR5 part, the counter ends with the last ACT's tRAS,
so the PREab comes no later than the ACTs already allow, apart from tRTP
after each of these reads. With tRCD at or above tRAS it holds the rank open
until the last ACT's row can be read. A RD never meets the PREab, because one
needs the counter running and the other needs it stopped.

These reads are what keeps the rank making progress when TREFI is close to
its minimum. Without them, the ACTs issued just before the refresh delay the
PREab by tRAS, the REFab and its tRFC move into the next interval, and the
time left before the following refresh can stay shorter than tRCD in every
interval, so no lookup is ever read.

Let U be the cycle in which ``refresh_urgent`` rises. No ACT is issued from
U on, so the last one is at U - 1 at the latest. The last RD comes at most
max(tRAS, tRCD + 1) - 1 cycles after that ACT, the PREab tRTP after that RD,
and the REFab tRP after the PREab. The REFab also waits for tRC after the
last ACT, and for tRFC after an earlier REFab, which matters when the
refresh turns urgent within tRFC of that REFab. The REFab therefore comes at
most D - 1 cycles after U, with

* D = max(D\ :sub:`ACT`, tRFC), where
* D\ :sub:`ACT` = max(max(tRAS, tRCD + 1) + tRTP + tRP - 1, tRC).

.. list-table:: Refresh delay from ``refresh_urgent``
   :header-rows: 1

   * - Timing set (dfi_clk cycles)
     - D\ :sub:`ACT`
     - Longest delay to the REFab
   * - Reset values (tRCD 9, tRAS 18, tRTP 5, tRP 10, tRC 27, tRFC 164)
     - 32
     - 163 if urgent within tRFC of a REFab, else 31
   * - tRCD 20, tRAS 55, tRTP 1, tRP 39, tRC 30, tRFC 470
     - 94
     - 469 if urgent within tRFC of a REFab, else 93

After the REFab the rank may issue an ACT again from tRFC later, which is at
most D\ :sub:`ACT` - 1 + tRFC cycles after U. The next refresh turns urgent
one TREFI after U, so with TREFI at least tRFC + D\ :sub:`ACT` the rank always
gets an ACT in between. Slot 0 holds the oldest lookup, so it is the first
candidate and gets that ACT. Its RD is due tRCD later, which is still within
``close_wait`` of the last ACT, so it is issued even if the next refresh has
started in the meantime. While lookups wait and the read-data FIFO has room,
at least one lookup is therefore read between any two REFabs. The TREFI rule
of the Rank ownership document (Refresh while owned) meets this condition.

Two cases put REFabs tRFC apart with no read between them. A grant at the
limit with a short timer, or a second refresh that was started while the
lookahead was empty, can put the next urgent refresh inside tRFC. Each such
interval moves the REFab closer to its own U by TREFI - tRFC, at least
D\ :sub:`ACT`, so the rank is back to the case above within a few
intervals.

On ``release_req`` the scheduler stops ACT and RD and issues one PREab as
soon as ``tRAS``, ``tRTP`` and ``tRFC`` allow, with ``release_done`` in the
same cycle. The PREab is issued even with every bank closed. A release takes
precedence over a refresh that has not issued its REFab yet, and the count
goes back to the host.

Read reservation
----------------

DFI read data can't be stalled, so a RD is issued only when the read-data
FIFO has room for both of its words, counting every read already issued. The
dfi side keeps a reservation pointer, two words ahead per RD, and compares
it with the core side's Gray read pointer. ``space_ok`` is registered, so it
is computed from the reservation after the RD of the current cycle. A queue
of the outstanding reads' ``last`` flags travels with the reservation, and
each returning word is written as ``{last, data}``. The queue also counts
the outstanding reads.

The FIFO depth follows from the loop at the largest read latency
(``RD_LATENCY`` 10 plus 6 cycles of PHY latency):

.. list-table::
   :header-rows: 1

   * - Step
     - Time at 8 lanes
   * - RD issued to the second word written (18 dfi_clk cycles)
     - 32.7 ns
   * - Write pointer through a three-stage ``ndp_sync`` into core_clk (4 cycles)
     - 5.0 ns
   * - Lanes take both words (2 cycles per word at 8 lanes)
     - 2.5 ns
   * - Read pointer through ``ndp_sync`` into dfi_clk (3 cycles)
     - 5.5 ns
   * - ``space_ok`` register
     - 1.8 ns
   * - Loop
     - 47.5 ns

A slice is taken every 32 / ``REDUCE_LANES`` core_clk cycles, but never more
often than the DRAM delivers one, which is one RD every two dfi_clk cycles
(3.64 ns). We round the slices in flight up and add two slices for the
lanes' own pacing and the catch-up after a refresh.

.. list-table::
   :header-rows: 1

   * - ``REDUCE_LANES``
     - Loop
     - Slice interval
     - Slices in flight
     - Depth (slices, words)
     - Gray codes (bits, first, last)
   * - 4
     - 50.0 ns
     - 10 ns
     - 5
     - 7, 14
     - 5, 2, 29
   * - 8
     - 47.5 ns
     - 5 ns
     - 10
     - 12, 24
     - 6, 8, 55
   * - 16
     - 46.3 ns
     - 3.64 ns
     - 13
     - 15, 30
     - 6, 2, 61

Each pointer counts twice the depth in words, so full and empty differ. The
count runs over codes ``OFFSET`` to ``OFFSET + 2 * depth - 1`` of the
reflected Gray code, with ``OFFSET = (2**bits - 2 * depth) / 2``. The code
is symmetric about its middle, so the last and the first code differ in the
top bit only and the wrap changes one bit like every other step. Every FIFO
word has its own ``ndp_clock_gate``, so a write clocks 257 flops and not the
whole store.

Configuration
-------------

``cfg_`` comes from cfg_clk flops at the top. cfg_clk is core_clk divided by
two, so we capture the port on core_clk as a timed synchronous path. A write
is seen when ``cfg_toggle`` differs from its sample of the previous cycle.
The sample follows ``cfg_toggle`` in reset, so a reset never looks like a
write.

A timing write (``cfg_addr`` 8 to 21) lands in the core copy at once, but the
dfi side never reads that copy, because writes can come every 5 ns. It reads
a held copy instead. In a send slot we reload the held copy from the core
copy, and two core_clk cycles later we flip ``update_toggle``. A slot opens
when a write has changed the core copy since the last send, and in every
slot while ``dfi_down`` is seen high. Slots are at least 10 core_clk cycles
(12.5 ns) apart, so a burst of writes, such as the replay, leaves fewer
sends, and the last one always carries the final values.

The dfi side captures the held copy into a shadow on every change of its
synchronized toggle. Every flip is seen, because flips are further apart than
two dfi_clk cycles. A capture of a whole set (below) marks the shadow
pending, and the active set takes the shadow while the rank is not owned
(neither ``own_owned`` nor ``owned``) and ``reads_pending`` is low. A RD decodes its ``rddata_en`` from
``rd_history`` with the current RD_LATENCY, so the set must not change while
one is in flight. Updates that arrive while the rank is owned all land at
the release, with their last values.

The table gives the held copy's timing, from the flip.

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
   * - Held copy reloaded
     - -2.5
   * - Held copy stable at the shadow, at the latest (crossing bound 1.25 ns)
     - -1.25
   * - Earliest capture, two dfi_clk edges
     - 3.6
   * - Latest capture: crossing, first stage one cycle late and metastable
       for one more, second stage, capture
     - 1.25 + 4 x 1.818 = 8.5
   * - Next reload of the held copy
     - 10.0

The held copy is therefore still for at least 4.9 ns (2.7 dfi_clk cycles)
before any capture and for 1.5 ns after the latest one.

After a core reset the core copy holds reset values. We send again only once
every timing field has been written since the reset, which the replay does
last with REF_LIMIT, so until then the dfi copy keeps the programmed set. The
held copy has no reset and carries a flag, ``set_valid``, that is low from a
core reset until the first whole send. A slot taken while the core copy is
incomplete only flips the toggle, and a capture with ``set_valid`` low marks
nothing pending. The flag can fall in a core reset while it is being
captured, so the dfi side uses it one cycle after the capture. A core reset
also returns the toggle to 0, which may flip it. The dfi side then captures
the unchanged held copy with ``set_valid`` low, or misses that flip together
with one just before it. Either way the replay sends the set again.

A dfi reset returns the dfi copy to its reset values, and the rank then takes
no grant until ``ready`` is high. ``ready`` needs no pending set and either a
capture since the reset or RELOAD_CYCLES = 16 dfi_clk cycles since it. The
last flip that the reset can swallow comes at least 3.6 ns before the reset
ends, so the next flip follows within 8.9 ns, its capture within 8.5 ns
more, and the pending mark and the load take three cycles. A running core
side therefore answers and the copy is loaded within 22.9 ns (12.6 dfi_clk
cycles) of the reset's end. If the core side has had no whole set since a
core reset, its answer has ``set_valid`` low and the rank keeps its reset
values. The 16 cycles only run out while the core side is in reset. The
grant waits at most 16 cycles after the reset, and the rank counts the wait
into the grant allowance as it does for a host reset.

Resets and abort
----------------

The two sides exchange four levels, each through an ``ndp_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - High while
   * - ``core_flush``
     - core
     - core reset, ``lk_abort``, or the dfi side down, and until the dfi
       side reports ``flush_done``
   * - ``dfi_down``
     - dfi
     - dfi reset and 24 dfi_clk cycles after it
   * - ``flush_done``
     - dfi
     - the dfi side has seen ``core_flush``, holds its pointers at zero,
       and has no lookup and no outstanding read
   * - ``dfi_busy``
     - dfi
     - the fetch stage or window holds a lookup, a read is outstanding, or a
       word is being written

While ``core_flush`` is seen, the dfi side holds both FIFO pointers and the
reservation at zero, clears the fetch stage and the window, and drops
returning words. The outstanding-read queue keeps counting the returns, and
``flush_done`` rises when it is empty. The core side holds its own pointers
at zero until ``flush_done`` has fallen again, so both sides restart from
zero. The bank table, the timers, refresh and release go on, so a core reset
or an abort leaves an owned rank owned and refreshing.

A dfi reset clears the outstanding-read queue with the rest of the dfi side.
The reads still in flight are then unknown, so ``dfi_down`` stays high for
24 cycles (``RD_LATENCY`` 10, PHY 6 and 2 words, rounded up), during which
no RD is issued and every word is ignored. The core side takes ``dfi_down``
as a flush of its own, so the top sees ``lk_idle`` low until both are over.

A dfi reset also moves the read-data FIFO's write pointer by several bits at
once. That pointer passes three synchronizer stages into core_clk, one more
than ``dfi_down``, so the core side closes its read port before it can see
the jump and never takes a false word.

``lk_idle`` is registered and needs two quiet core_clk cycles in a row,
because the pointer synchronizers and ``dfi_busy`` can resolve one cycle
apart when a lookup moves from the FIFO into the fetch stage.

Bank-table model
----------------

The bank-table model (``model/murphi/bank_table.m``, run by ``make model``)
checks the scheduler pipeline cycle by cycle at a small size: two bank
groups of one bank each, two rows, a three-entry window behind the fetch
stage, and a read-data FIFO of two slices. It holds the same registers as
the RTL: the window with its cached flags, the fetch stage with its table
read and same-cycle update, the bank table with ``act_wait`` and
``pre_wait``, the rank timers, the refresh and release logic and the
registered ``space_ok``. The timing values are small (``tRCD`` 2, ``tRP`` 1,
``tRAS`` 2, ``tRC`` 4, ``tRRD_S`` 1, ``tRRD_L`` 2, ``tFAW`` 4, ``tCCD_S`` 2,
``tCCD_L`` 3, ``tRTP`` 2, ``tRFC`` 2). ``tRC`` is above ``tRAS + tRP`` on
purpose, so that the PREpb has to keep the longer of the two in
``act_wait``. The environment offers a lookup each cycle, frees a slice or
not, and takes at most one of: a refresh timer expiry, a grant or release,
or a flush from the core side.

A reference DRAM with its own counters of cycles since each command checks
every RD, ACT, PRE, PREab and REFab against the bank state and the timing of
the specification. The model also checks that reads leave in index order,
that no RD is issued without read-data space, that REFab is issued only with
a refresh due, and that the bank table and the cached flags agree with the
DRAM. For deadlock, it checks that once every timer has run out, the oldest
lookup takes its next step (PRE, ACT or RD) in that same cycle. Since only
the oldest entry of a bank moves that bank, these steps can't be undone
except by refresh, so the oldest lookup is always read eventually while the
rank is owned.

The pipeline as built passes: 621,884 states and 24,875,360 rules in 65 s on
four threads, with no error. An earlier run with two bank groups of two
banks and a binding ``tFAW`` explored 11.5 million states in 400 s without
an error before we stopped it. It can't finish within five minutes, so the
model keeps one bank per group.

We also ran the model against simpler pipelines that we had considered, each
differing in one place. Two of them fail within a few cycles:

.. list-table::
   :header-rows: 1

   * - Simplification
     - What the model found
   * - The fetch stage uses its table read as it is, without the same-cycle
       ACT, PRE or PREab
     - Three cycles: lookup A enters an empty window while lookup B, on
       the same bank and row, waits in the fetch stage. The ACT for A
       is issued in the cycle B is inserted, so B enters as "bank closed"
       although its row is open, and it would get a second ACT to an open
       bank.
   * - The refresh request stays set until the postponed count reads zero
     - Six cycles: one refresh falls due on an idle owned rank, the REFab
       is issued, and the request is still set when the count has already
       dropped, so a second REFab follows after ``tRFC`` with no refresh
       due.

A third one registered ``space_ok`` from the reservation before the RD of
the same cycle. With ``tCCD_S`` of 1 the model read three lookups in
consecutive cycles and issued the third RD into a full FIFO. RDs are now at
least two cycles apart (see "Commands and slots"), and with ``tCCD_S`` of 2
that variant passes too, but we keep the safer form.

The model leaves out the following, which the testbench has to cover:

* two banks in one bank group, so ``tRRD_L`` and ``tCCD_L`` are checked only
  between commands to the same bank;
* a binding ``tFAW``, and ``tRRD_S`` above one cycle;
* the clock-domain crossings, the FIFO pointers, the drop window after a dfi
  reset and the ``lk_idle`` handshake;
* the refresh timer and the grant and release handshake, which belong to the
  ownership model;
* the full window of 16 entries and 32 banks, and the DFI encoding.

What we decided
---------------

These choices are ours and not the specification's. The testbench should not
depend on them beyond the bench cases below.

* One bank command and one RD per dfi_clk cycle, in phases 0-1 and 2-3.
* Only the oldest window entry of a bank may open or close it, and the
  oldest candidate wins. A bank conflict inside the window is therefore
  served in index order, one row after the other.
* The window caches "bank open" and "row hit" per entry instead of reading
  the table, and the fetch stage applies the same-cycle command to its read.
* ``tRCD`` comes from ``act_wait``, which the ACT loads with the larger of
  ``tRC`` and ``tRCD``. REFab waits for ``act_wait`` of every bank, so it
  also respects ``tRC`` after a recent ACT.
* A refresh starts at the limit, or earlier when the lookahead is empty,
  and is requested again only after the count has been updated.
* A refresh reads rows that are already open until ``close_wait`` runs out,
  and its PREab waits for that.
* A release is served before a refresh that has not issued its REFab.
* A lookup is not inserted into a window slot that a RD frees in the same
  cycle. This costs one cycle only when all 16 slots are full.
* The read-data FIFO holds two slices more than the loop needs.
* ``TCCD_S`` and ``TCCD_L`` below 2 act as 2.

Bench cases
-----------

The first and the last case come from the counterexamples above, and the
middle one from the ``tCCD`` floor. The DDR5 checks of the bench's DFI model
and the per-bag comparison with the reference model are enough to catch each
fault, so no extra probe is needed.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Same row back to back
     - On an owned rank with every bank closed and an empty lookahead,
       send a bag of four lookups with the same table and row, with no
       gap between them.
     - One ACT and four RDs, no ACT to an open bank, the bag's sums
       correct.
   * - ``TCCD_S`` and ``TCCD_L`` of 1
     - Set both to 1 and ``RD_LATENCY`` to 10. Stream bank-spread lookups
       on alternating bank groups with ``host_res_ready`` low until
       ``host_idx_ready`` falls, then raise it.
     - RDs at least two dfi_clk cycles apart, every ``rddata_en`` window two
       cycles long, every bag correct.
   * - Single refresh on an idle rank
     - Grant a rank with ``host_grant_postponed`` 0 and a short
       ``host_grant_timer``, send nothing, and release it after two
       ``TREFI``.
     - One REFab for each refresh that falls due, never more, and the
       acknowledge returns the count that the refreshes leave.
