Rank ownership
==============

The host memory controller and the engine share each rank's command bus, and
exactly one of them may drive it at a time. Ownership of rank r moves by a
level, ``own_req``, from ``ndp_own_bridge`` in the top (host_clk) to
``ndp_ownership`` in the rank's partition (dfi_clk), and comes back by a level,
``own_owned``. Each level travels with the rank's refresh state on a held bus.
The bus is loaded one cycle before the level changes and is read only after the
level has passed a two-flop synchronizer, so the receiving side never samples
it while it moves.

The refresh state is a timer, the number of dfi_clk cycles until the next
refresh falls due, and the count of refreshes already postponed. Whoever owns
the rank counts the timer down. When it reaches zero the count rises by one
and the timer reloads TREFI, and every REFab lowers the count by one. The
count must never exceed REF_LIMIT.

.. list-table:: Ownership signals between the top and a rank
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``own_req``
     - bridge
     - Level. Rising grants the rank, falling asks for it back.
   * - ``own_grant_timer``, ``own_grant_postponed``
     - bridge
     - Refresh state of the grant, loaded a cycle before ``own_req`` rises
   * - ``own_host_rst_n``
     - top
     - The host domain's synchronized reset
   * - ``own_owned``
     - rank
     - Level. High from the cycle the grant is taken until one cycle after
       the hand-back state is loaded.
   * - ``own_ack_timer``, ``own_ack_postponed``
     - rank
     - Refresh state handed back, loaded a cycle before ``own_owned`` falls
   * - ``dfi_rst_n``
     - top
     - Each rank's synchronized dfi reset, seen by the bridge through its own
       synchronizer

Normal grant
------------

Before a grant the host closes every bank with a PREab, issued only after
tRAS, tRTP and tRFC allow. It then pulses ``host_grant_valid`` with the rank,
its timer and its count, in the PREab's cycle or later, and sends no further
command to the rank.

The bridge registers the port. On the next edge it loads the held bus and
marks the rank as the engine's, and one cycle later it raises ``own_req``. The
rank sees the request after its synchronizer and takes it on the next edge,
once its timing set is loaded (Rank scheduler, Configuration). It
loads the timer shortened by the grant allowance G = 7 cycles, waits TRP
cycles and then asserts ``owned`` to the scheduler. ``own_owned`` rises in the
cycle the grant is taken. STATUS.OWNED shows the bridge's ``owned`` output,
which is set from the registered grant until the acknowledge.

A shortened timer that would reach zero or below means that a refresh came
due while the grant crossed. The rank then counts that refresh at once and
adds TREFI to the timer. The table gives two examples with TREFI = 2145.

.. list-table:: Loading a grant
   :header-rows: 1

   * - Granted timer, count
     - Loaded timer, count
   * - 2000, 1
     - 1993, 1
   * - 5, 1
     - 2143, 2

Refresh while owned
-------------------

While the rank is owned, ``refresh_due`` is high whenever the count is above
zero and ``refresh_urgent`` whenever it has reached REF_LIMIT. An urgent
refresh comes before anything else. The scheduler then issues no ACT, still
reads rows that are already open while the PREab waits for their tRAS (Rank
scheduler, Refresh and release), closes the open banks and issues REFab as
soon as tRAS, tRTP, tRP and tRFC allow.
The scheduler enforces those timings. ``ndp_ownership`` only counts.

Because an urgent refresh must be reached before the timer runs out again,
and the rank must still read a lookup in between, TREFI must be at least
tRFC + max(tRC, max(tRAS, tRCD + 1) + tRTP + tRP). For DDR5 timing, where
tRCD is below tRAS and tRC is tRAS + tRP, this is tRAS + tRTP + tRP + tRFC.
The register values are far from that limit (2145 against 197 cycles).

Release
-------

The host pulses ``host_release_valid`` with the rank. The bridge lowers
``own_req`` as soon as it has seen the rank take the grant. A release that
arrives earlier waits for that, because a request that is raised and lowered
within a few cycles may never be seen by the rank.

The rank sees ``own_req`` low, raises ``release_req``, and the scheduler stops
issuing ACT and RD. It refreshes first if the count is at REF_LIMIT, then
issues the closing PREab once tRAS, tRTP and tRFC allow, even if every bank is
already closed. ``release_done`` is high in the cycle at whose end the PREab
is launched on ``dfi_ca``. On that edge the rank loads ``own_ack_timer`` and
``own_ack_postponed`` with the state that the PREab's launch edge leaves,
shortened by the acknowledge allowance
A = 6 cycles, with the same carry rule as a grant. One cycle later
``own_owned`` falls.

The bridge sends the acknowledge when it sees ``own_owned`` low for a rank
that it has seen taken. ``host_ack_timer`` and ``host_ack_postponed`` are read
from the held bus in that cycle. Acknowledges that fall in one cycle are sent
one per cycle, lowest rank first. The host waits TRP cycles after the
acknowledge before its first command, and counts the timer it was given
(Interface, ``host_ack_timer``).

Crossing allowances
-------------------

A timer stops counting while it crosses, so the receiving side shortens it by
the longest crossing. Refresh can then only come early. Every path of these
crossings is constrained to one host_clk period (0.909 ns) of delay. A first
synchronizer stage may go metastable and take the new value one cycle late.

.. list-table:: Grant allowance G, from the host cycle that presents the grant
   :header-rows: 1

   * - Step
     - Time (ns)
   * - Grant cycle at the port and the bridge's port register
     - 0.909
   * - Held bus load, then ``own_req`` register
     - 1.818
   * - Crossing path
     - 0.909
   * - First stage at the next dfi_clk edge, one more if metastable
     - 3.636
   * - Second stage
     - 1.818
   * - Rank takes the grant
     - 1.818
   * - Total
     - 10.908 (6.0 dfi_clk cycles)

The host's own count of dfi_clk cycles can lag its port by up to one cycle,
so G = 7.

.. list-table:: Acknowledge allowance A and latency, from the PREab's launch edge
   :header-rows: 1

   * - Step
     - Time (ns)
     - host_clk cycles
   * - ``own_owned`` register falls a cycle after the bus load
     - 1.818
     - 2
   * - Crossing path
     - 0.909
     - 1
   * - First stage, one more if metastable
     - 1.818
     - 2
   * - Second stage
     - 0.909
     - 1
   * - ``host_ack_valid`` register
     - 0.909
     - 1
   * - Wait behind three lower ranks
     - 2.727
     - 3
   * - Total to ``host_ack_valid``
     - 9.090
     - 10

The acknowledge therefore reaches the host port at most 10 host_clk cycles
after the closing PREab, within the specification's 12. With one rank
acknowledging, the bound is 7 cycles. The host's count starts one cycle
later, which gives 10.0 ns or 5.5 dfi_clk cycles, so A = 6.

Note that the bound rests on ``release_done`` coming in the cycle before the
PREab is launched. If the scheduler raised it in the PREab's own cycle, the
path would grow by one dfi_clk cycle to exactly 12 host_clk cycles.

Host reset
----------

A host reset leaves every owned rank owned and refreshing, and it can be
released as usual afterwards. While the rank sees ``own_host_rst_n`` low, and
for HOLD = 6 dfi_clk cycles after it rises, the rank acts on no change of
``own_req``. A release that it is running is cancelled, even in the cycle of
the closing PREab, and the rank stays owned. The rank's state therefore stays
frozen from about 7 host_clk cycles after the reset starts.

The bridge sends no acknowledge while in reset and ignores grants and
releases. For the first TRACK_AFTER = 12 cycles of a reset it keeps every rank
as it was, because a rank may not even see a shorter reset. After that it
follows the ranks. A granted rank that its ``own_owned`` shows as held stays
granted with ``own_req`` high, and every other rank is dropped. Twelve cycles
cover the rank's view of the reset (up to 7 cycles) and the return of its
``own_owned`` (up to 4 more). Throughout the reset, a dfi reset, a hand-back
or a grant not yet passed on ends that rank's ownership with no acknowledge.

A grant that waits out a host reset in the rank is shortened by the number of
cycles it waited, counted by the rank (at most 14 cycles for one reset).

After its reset the host reads STATUS.OWNED. A rank shown owned is released
as usual, and an acknowledge may arrive for it without a new release. A rank
that the host had granted and that is shown not owned has lost its refresh
state and is treated as after a lost acknowledge.

Note that a grant or hand-back dropped by a host reset leaves the rank with
no one refreshing it until the host's reset ends and the host has read
STATUS.OWNED. A host reset that outlasts the rank's timer can therefore miss
a refresh, and the host should keep its port reset short while it has
granted a rank.

Dfi reset
---------

A dfi reset of a rank clears its ownership and its refresh state. The bridge
sees the reset through ``dfi_rst_n``, lowers ``own_req`` at once and sends the
acknowledge with ``host_ack_lost`` high, ``host_ack_timer`` 0 and
``host_ack_postponed`` never below the REF_LIMIT under which the rank runs
(Colliding requests section of the Interface document). The bridge holds ``lost_req`` high for that rank until the
registers take it, which sets STATUS.LOST. ``own_owned`` falls one cycle
after the rest of the rank's reset, so the bridge always sees the reset
before it sees the rank go and never reads a stale hand-back bus.

On a lost acknowledge the host precharges all banks, issues the returned
count + 2 REFab before anything else and restarts its timer at TREFI with a
count of 0.
That is one refresh more than the returned count for a refresh that may have
come due while the state was lost, and one more because the phase of the
DRAM's refresh interval is no longer known.

If the rank was at the limit with its timer close to zero, one refresh can be
late by up to the acknowledge latency plus tRP and the precharge (about 25
dfi_clk cycles, estimated by hand). Nothing can refresh the rank while its
PHY slice is in reset, so this case is accepted.

After its own reset, the rank acts on no request for HOLD cycles. By then the
bridge's lowering of ``own_req`` has crossed, so a request left over from
before the reset is never taken. A grant that the bridge registers while it
still sees the rank in reset is acknowledged at once as lost.

The rank also takes no grant until its timing copy has reloaded, at most 16
cycles after its reset. A new request is seen at least 3 cycles after the
reset (the bridge's synchronizer, its ``own_req`` register and the rank's
synchronizer), so the wait adds at most 14 cycles to the grant allowance, and
with a host reset on top the total stays within the wait counter's 31.

Host rules
----------

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - Grant only a rank that the host owns, after a PREab that follows
       tRAS, tRTP and tRFC, and send it no command from the grant on.
     - The engine waits only tRP before its first command.
   * - Grant with a timer of at most TREFI and a count of at most REF_LIMIT.
       With the count at REF_LIMIT the timer must be at least TRP + 30.
     - G, the rank's wait for a host reset and tRP pass before the engine can
       refresh. The scheduler must issue the urgent REFab within TRP + 15
       dfi_clk cycles of the host_clk edge that samples the grant.
   * - After host_rst_n is released, wait 24 host_clk cycles before the
       first grant or release.
     - The ranks act on no request for up to 3 + HOLD dfi_clk cycles (18
       host_clk cycles) after the reset, and a grant that waited would be
       shortened.
   * - Release a rank once per grant, and only after granting it.
     - A second release or a grant of an owned rank is ignored.
   * - Wait TRP cycles after an acknowledge before the first command.
     - The engine's closing PREab precedes the acknowledge.
   * - Treat a lost acknowledge, or a granted rank shown not owned after a
       host reset, as lost state. After a host reset, add one refresh for
       every TREFI that the reset lasted.
     - The refresh state is gone, and no one refreshed the rank during the
       reset.
   * - Keep TREFI at 64 or more.
     - The grant allowance can reach G + 31 cycles, and the carry rule adds
       TREFI once.

Protocol model
--------------

The protocol is checked in two Murphi models, which ``make model`` runs with
rumur. They share their text and differ only in HOST_RESETS, the number of
host resets allowed after power-up. The first has none and checks liveness as
well as safety. The second allows one host reset at any cycle and checks
safety only, because rumur's liveness pass does not finish at its size. Each
has one rank, counts time in host_clk cycles with a dfi_clk edge every second
cycle, and lets every synchronizer's first stage take one extra cycle after
its source changes. The host is a nondeterministic client that obeys the host
rules and grants and releases at any time. Host and dfi resets are asserted
and released at any cycle, for at least two cycles of their clock as the
reset synchronizers guarantee, and dfi resets are not limited in number. To
keep the state space small, the host refreshes only when its count would pass
the limit, the scheduler refreshes only at the limit, and a release is closed
by its PREab as soon as tRFC allows.

.. list-table:: Model sizes
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - TREFI
     - 8
     - 2145 (register)
   * - REF_LIMIT
     - 1
     - 4 (register)
   * - TRP, TRFC
     - 1, 1
     - 9, 163
   * - G, A
     - 6, 4
     - 7, 6
   * - MIN_AT_LIMIT
     - 8
     - TRP + 30
   * - HOLD, TRACK_AFTER
     - 3, 10
     - 6, 12
   * - Settling time after a host reset
     - 12
     - 24

The allowances and hold-offs of the model follow from its own delays, which
have no wire delay and align the clocks, so they are smaller than the design's.
REF_LIMIT, TRP and TRFC are at their least values. TREFI can't go below
MIN_AT_LIMIT, or no grant at the limit would be left to check. HOLD,
TRACK_AFTER and the settling time are rules under check, not sizes, so they
were not shrunk.

The model checks that at most one side may issue commands at a time, that the
true number of due refreshes (counted from a free-running timer) never
exceeds REF_LIMIT, that the owner's count is never below it, that no held bus
is read while undefined, that no level change or acknowledge comes where the
receiving state does not expect it, and that from every state a pending
release can still be acknowledged and the rank returned to the host.

Two reductions keep the models small without removing any behaviour. A flag
that is read only in some states is cleared in every other state: the skip
flag of a synchronizer whose first stage already matches its source, the
two-cycle reset flags outside reset, and the previous ``owned`` sample while
``owned`` is low. The hand-back bus is undefined once the bridge has ended
the ownership, and rumur would report any later read of it as an error.
These cut the first model from 255,871 to 85,655 states.

With host resets unbounded, the second model ran past five minutes and
reached about 7.8 million states. Bounding it to one host reset after
power-up leaves 2.6 million states.

It leaves out more than one rank, so the order of acknowledges across ranks
and their shared output register are covered only by the latency count above
and by the testbench. It also leaves out banks and every DRAM timing other
than tRP and tRFC, and a second host reset after power-up. The second reset
would land, for example, in the recovery from a state lost to the first one.
Within the one reset it leaves out resets that go on after the bridge starts
following the ranks and a reset during the crossing of a grant at the limit
or with a timer below MIN_AT_LIMIT. With the model's short TREFI such a grant
can wait longer than a whole interval, which the design's TREFI of 64 or more
rules out, and the TRP + 30 rule is derived by hand for it. For the same
reason a grant that waited out a host reset may leave the engine's own count
one above the limit while it runs ahead of the true count, which the model
accepts. The true-refresh checks are not applied while a refresh state is
lost.

.. list-table:: Model runs (rumur, four threads)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Without host resets
     - 85,655
     - 31 s
     - No error found
   * - One host reset, safety only
     - 2,607,617
     - 201 s
     - No error found

With GRANT_CROSS lowered from 6 to 4, both models fail "engine never late"
(after 8,672 and 8,722 states), so the check does detect a short allowance.

Findings
~~~~~~~~

Each finding was a counterexample of an earlier version of the model and
decided the design as described above.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - A one-cycle host reset is missed by the rank, but the bridge followed
       ``own_owned`` at once and dropped a grant that the rank then took.
       Both sides could issue commands.
     - The bridge keeps every rank as it is for the first 12 cycles of a
       reset and follows the ranks only after that.
   * - After a short dfi reset the rank saw ``own_req`` still high from
       before and loaded a grant bus that was no longer held.
     - The bridge lowers ``own_req`` as soon as it sees the dfi reset, and
       the rank waits HOLD cycles after its reset.
   * - A grant held off by a host reset was taken late with the normal
       allowance, and refresh came late.
     - The rank counts the cycles a request waits and adds them to G.
   * - After a lost acknowledge the bridge still saw ``own_owned`` high and
       took it for the next grant's take.
     - Only a rise of ``own_owned`` marks a rank taken.
   * - Following the ranks during a host reset restored an ownership that a
       dfi reset had just ended, and a stale hand-back bus was read.
     - Following keeps only ranks that were granted and are seen owned, and
       a dfi reset drops a rank at any point of a host reset.
   * - An acknowledge fell inside a host reset and the hand-back was
       detected by an edge that the reset hid.
     - The acknowledge is detected by level (taken and not owned), and one
       that falls inside a reset ends the ownership with no acknowledge.
   * - A grant at the limit with a short timer took the count past the limit
       before the first REFab.
     - The TRP + 30 host rule.
   * - A grant at the limit made just after a host reset waited out the
       rank's hold-off and took the count past the limit.
     - The host waits 24 host_clk cycles after its reset before a grant.
   * - A grant registered in the cycle a long host reset began was dropped,
       and the rank went unrefreshed for the rest of the reset.
     - Accepted as lost state, with the host's note above.
   * - After a lost acknowledge the host refreshed REF_LIMIT + 1 times and
       restarted its timer, and the DRAM's next refresh fell due before the
       host's.
     - The host issues the returned count + 2 refreshes after a lost
       acknowledge.
   * - Repeated short host resets held a request off without bound.
     - Left out of the model. Each reset adds at most 14 cycles, which the
       rank counts, and the wait counter saturates at 31.

Bench cases
-----------

Each case checks that at most one side drives the rank's commands, that the
DFI model never sees more than REF_LIMIT refreshes postponed, and that every
release is acknowledged.

#. Grant, refresh while owned, release. ``host_ack_valid`` within 12
   host_clk cycles of the closing PREab, and the returned timer never later
   than the DFI model's true due time.
#. DR-9. Grant and release every 200 ns for 100 us with the DFI model
   counting refreshes against time.
#. DR-9. Grant at REF_LIMIT with the timer at TRP + 30, and a grant below the
   limit with a timer of 7 or less (the carry rule raises the count).
#. DR-6. Grant at REF_LIMIT, open banks, then dfi_rst_n2 alone. The
   acknowledge is lost, with timer 0 and count REF_LIMIT, STATUS.LOST is set
   for rank 2, and the refresh intervals hold. Grant again in the first cycle
   after the reset ends. The outcome is either an immediate lost acknowledge
   (the bridge still sees the reset) or a normal take after the hold-off.
#. A host reset of two host_clk cycles in the middle of a grant crossing.
   Afterwards the rank is either owned (STATUS.OWNED) or lost, never both
   sides at once.
#. A host reset of 20 cycles while the rank is owned, then a release. The
   rank stays owned and is acknowledged normally.
#. A host reset during a release, before and after the closing PREab. The
   rank is either still owned or handed back with no acknowledge.
#. A dfi reset of two dfi_clk cycles while ``own_req`` is high. The rank does
   not take the old request.
#. A dfi reset in the cycle the rank takes a grant, with and without an
   overlapping host reset.
#. A release in the cycle after the grant. The release waits for the take.
#. Hand-backs of all four ranks in one cycle. Acknowledges in rank order,
   each within 12 host_clk cycles of its PREab.
