Interface
=========

Crumhorn-TMU is seen from outside through its vector streams, its edge lanes, the match interface, the status outputs and the test access port.
This document gives the behaviour at every port, cycle by cycle, fully enough to build a reference model and a self-checking testbench from it.
Cycle numbers count rising edges of ``clk``.
An input "in cycle t" is the value sampled at the rising edge that ends cycle t, and an output "in cycle t" is the value driven between the edge that starts cycle t and the next one.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz, or 160 MHz in the grade of releases 2.0 to 2.3
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``vec_valid``
     - in
     - 8
     - ``clk``
     - stream ``d`` offers a word
   * - ``vec_ready``
     - out
     - 8
     - ``clk``
     - stream ``d`` takes the word offered
   * - ``vec_data``
     - in
     - 640
     - ``clk``
     - word of stream ``d`` in bits ``80d+79`` to ``80d``
   * - ``edge_valid``
     - out
     - 4
     - ``clk``
     - lane ``i`` carries an edge
   * - ``edge_fraction``
     - out
     - 32
     - ``clk``
     - lane ``i`` fraction in bits ``8i+7`` to ``8i``
   * - ``edge_type``
     - out
     - 20
     - ``clk``
     - lane ``i`` edge type in bits ``5i+4`` to ``5i``
   * - ``edge_domain``
     - out
     - 12
     - ``clk``
     - lane ``i`` leading domain in bits ``3i+2`` to ``3i``
   * - ``edge_merged``
     - out
     - 32
     - ``clk``
     - lane ``i`` domains merged into the edge, one bit a domain, in bits ``8i+7`` to ``8i``
   * - ``edge_overflow``
     - out
     - 1
     - ``clk``
     - an edge of this output cycle found no lane
   * - ``match_valid``
     - in
     - 1
     - ``clk``
     - a match event
   * - ``match_domains``
     - in
     - 8
     - ``clk``
     - domains that the event restarts
   * - ``match_restart``
     - out
     - 1
     - ``clk``
     - the domains of an event accept vectors again
   * - ``match_timestamp``
     - out
     - 48
     - ``clk``
     - the common start cycle ``T`` of the last restart
   * - ``status_late``
     - out
     - 8
     - ``clk``
     - sticky, a marker of domain ``d`` was dropped as late
   * - ``status_overflow``
     - out
     - 8
     - ``clk``
     - sticky, an edge of domain ``d`` was dropped for lack of a lane
   * - ``status_error``
     - out
     - 8
     - ``clk``
     - sticky, stream ``d`` delivered a word that breaks a rule below
   * - ``status_active``
     - out
     - 8
     - ``clk``
     - domain ``d`` has been started and accepts traffic
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``tck`` domain, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - TAP data out
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 1 during scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``
     - scan chains; ``scan_out`` is 0 in the RTL, since chains are stitched in the layout

Every output is driven from a register, except ``tdo``, which comes from a falling-edge register of ``tck``, and ``scan_out``, which is 0 in the RTL and comes from the last flip-flop of its chain once the chains are stitched.
All outputs of the ``clk`` domain are 0 while ``rst_n`` is asserted.

Stream words
------------

Each stream follows the valid/ready rule: a word is accepted in a cycle in which both ``vec_valid[d]`` and ``vec_ready[d]`` are 1, and a word offered must be held, unchanged, until it is accepted.
The two top bits select the kind of word.

.. list-table:: Stream word
   :header-rows: 1

   * - bits
     - vector (kind 0)
     - configuration packet (kind 1)
   * - 79:78
     - 0
     - 1
   * - 77:46
     - ``period``, unsigned, 1/256 cycle units
     - 77:72 ``address``, 71:48 not used
   * - 45:28
     - ``offset0``, unsigned, 1/256 cycle units
     - 47:0 ``data``
   * - 27:10
     - ``offset1``, unsigned, 1/256 cycle units
     -
   * - 9:5
     - ``type0``
     -
   * - 4:0
     - ``type1``
     -

Kinds 2 and 3 are reserved.
A reserved word is accepted, has no other effect and sets ``status_error[d]``.
The sequencer must keep vectors at least four cycles apart on each stream.
The block itself takes vectors at least two cycles apart: ``vec_ready[d]`` is 0 in the cycle after a vector is accepted, except in the drain cycles of a realignment.

Markers
-------

Each domain keeps a vector start time ``S``, 56 bits wide in 1/256 cycle units, whose upper 48 bits are a cycle and lower 8 bits a fraction.
A vector accepted on stream ``d`` makes two edge times, ``S + offset0`` and ``S + offset1`` (modulo 2^56), and then advances ``S`` by ``period``.
An edge whose type is 0 is no edge and makes no marker.
The others become 64-bit markers, written into the domain's queue in time order, the earlier first, with edge 0 first when both times are equal.

.. list-table:: Marker
   :header-rows: 1

   * - bits
     - field
   * - 63:16
     - ``cycle``, upper 48 bits of the edge time
   * - 15:8
     - ``fraction``, lower 8 bits of the edge time
   * - 7:3
     - ``type``
   * - 2:0
     - ``domain``

A marker must never precede the last marker written for its domain.
Each domain keeps the time ``L`` of its last marker written, and a marker whose time is before ``L`` (``(t - L) mod 2^56`` at or above 2^55) is not written and sets ``status_error[d]``.
A restart sets both ``S`` and ``L`` to ``T`` with fraction 0.

The queue of a domain holds 256 markers in a pair of SRAMs, the low 32 bits in the first and the high 32 bits in the second.

Domain pipeline
---------------

The lead of a marker, the fill of the queue and every effect of a configuration packet follow from the pipeline of the domain, which is specified exactly here.
A word accepted in cycle ``a`` passes these stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - ``a+1``
     - port register below the north pins, decode
   * - ``a+2``
     - slice input, accumulator computes both times and advances ``S``, order check against ``L``, errors set
   * - ``a+3``
     - write register holds the first marker, written into the SRAMs at the end of the cycle, or a configuration register reads its new value
   * - ``a+4``
     - write register holds the second marker

A marker written at the end of cycle ``w`` can be read from cycle ``w+1``.
The queue reads at most one marker a cycle.
A read decided in cycle ``t`` puts the marker into the head buffer in cycle ``t+4`` (address register in ``t+1``, data capture register in ``t+3``).
The head buffer is a first-in first-out store of ``B`` markers, of which the oldest ``HEAD_DEPTH`` form the head window.
``B`` is ``HEAD_DEPTH + 4`` in releases 1.6 and 2.3, and ``HEAD_DEPTH + 2`` in releases 1.0 to 1.5 and 2.0 to 2.2.
In cycle ``t`` the queue decides a read when it holds a marker not yet read and the head buffer's fill in that cycle plus the reads decided in cycles ``t-1``, ``t-2`` and ``t-3`` is below ``B``.
Pops of cycle ``t`` do not count in that decision.
A marker thus counts against ``B`` from the cycle after its read is decided to the cycle in which it is popped, at least four cycles, and a ``B`` of ``HEAD_DEPTH + 4`` lets the queue decide a read in the cycle after each pop.

With the domain empty, the first marker of a vector accepted in cycle ``a`` is in the head buffer from cycle ``a+8`` and the second from cycle ``a+9``.
The lead of a vector is therefore 9 cycles: both edges of a vector accepted in cycle ``a`` are released on time when the later edge falls in cycle ``a+9`` or later, and in a cycle after the earlier edge, and the later edge is dropped as late when it falls in cycle ``a+8``.
With a head window of one marker, the second marker moves into the window in the cycle after the first is popped.
When the earlier edge of a vector fails the order check and the later one passes, the later marker still takes the second slot, so it is written in cycle ``a+4`` and reaches the head buffer in cycle ``a+9``.
A vector that makes one marker, because its other edge has type 0, writes it in cycle ``a+3``.

The fill of the queue sets ``vec_ready``.
Each domain counts reserved entries ``R``.
A vector accepted outside the discard cycles of a realignment reserves two entries in its cycle of acceptance.
An entry is released by the read of a marker, in the cycle in which the read is decided, and by an edge that makes no marker or fails the order check, in the vector's slice input cycle. A release in cycle ``x`` lowers ``R`` from cycle ``x+3`` on.
In formula form, with ``k(t)`` 1 when a vector is accepted in cycle ``t`` and ``r(t)`` the entries released in cycle ``t``:

``R(t+1) = R(t) + 2 k(t) - r(t-2)``

A restart sets ``R`` to 0 at the end of its flush cycle, and releases of that cycle and earlier are not counted after it.

``vec_ready[d]`` in cycle ``t`` is

- 0 while ``rst_n`` is asserted and while the domain is parked, outside the drain cycles below;
- 1 in the drain cycles 2 and 3 of a realignment that names the domain;
- otherwise 1 when the domain is started, no vector that reserved entries was accepted in cycle ``t-1``, and ``R(t)`` is at most 254.

Head window
-----------

``now`` is a 48-bit cycle counter.
It is 0 in the first cycle after reset and advances by one every cycle, modulo 2^48.
A marker is due when its cycle equals ``now``, late when ``(cycle - now) mod 2^48`` has bit 47 set, and waits otherwise.

In each cycle ``c`` every domain compares the markers in its head window with ``now``.
The longest run of due or late markers from the oldest one is popped in that cycle.
Late markers are dropped and set ``status_late[d]``.
Due markers are the candidates of cycle ``c``.
A domain therefore releases up to ``HEAD_DEPTH`` edges in one cycle.
A due marker that is not yet in the head window when its cycle comes, for instance the second of two edges in one cycle at ``HEAD_DEPTH`` of 1, is dropped as late in a later cycle.

The queue reads one marker a cycle, so over consecutive cycles the head buffer's content bounds what a domain releases.
Take a run of consecutive cycles, each holding at least one and at most ``HEAD_DEPTH`` edges of the domain, whose markers are queued early enough that the head buffer is full when the run begins.
In releases 1.6 and 2.3, the ``k``-th edge of the run in time order, falling in the run's ``n``-th cycle, is released when ``k`` is at most ``B + max(0, n - 5)``.
Otherwise it reaches the head window after its cycle and is dropped as late.

- At ``HEAD_DEPTH`` 1 every edge of such a run is released, one a cycle, however long the run.
- At ``HEAD_DEPTH`` 2 a run of two edges a cycle is released in its first three cycles and loses edges from its fourth.
- At ``HEAD_DEPTH`` 3 a run of three edges a cycle is released in its first two cycles and loses edges from its third.

A cycle with more edges of one domain than ``HEAD_DEPTH`` loses the later ones as late, and a marker dropped as late takes its slot of the head window in the cycle in which it is popped.
At ``HEAD_DEPTH`` 1 the edges of the following cycles then each reach the window one cycle late, so every later edge of the domain is lost up to the first cycle that holds none of its edges.

``HEAD_DEPTH`` is 1 in this design, the depth whose synthesized cell count lies nearest the planned 32,000 cells.
A domain therefore releases one edge a cycle, and two edges of one vector that fall in one cycle lose the second as late, with the domain's edges in the cycles that follow without a gap.
The sequencer keeps the two edges of a vector in different cycles.

Merge and lanes
---------------

The candidates of cycle ``c`` appear on the edge lanes in cycle ``c+6``, which is the fixed latency of a due marker.

Each candidate has its fraction ``f``, its domain ``d`` and its window slot ``s`` (0 for the oldest).
Its occurrence ``k`` is the number of candidates of the same domain and fraction in lower slots, so that a domain's second edge at one fraction has ``k`` of 1.
Candidates with equal ``f`` and ``k`` form a group and make one edge.
The group's leader is its member of the lowest domain number.
Groups are ordered by ``f``, then by ``k``, and group ``i`` of that order drives lane ``i``.

.. list-table:: Lane ``i`` in cycle ``c+6``
   :header-rows: 1

   * - output
     - value
   * - ``edge_valid[i]``
     - 1 when group ``i`` exists
   * - ``edge_fraction``
     - ``f`` of the group
   * - ``edge_type``
     - type of the leader
   * - ``edge_domain``
     - domain of the leader
   * - ``edge_merged``
     - bit ``d`` set for every domain ``d`` with a member in the group

A lane without a group drives 0 on every field.
Groups beyond the fourth are dropped, ``edge_overflow`` is 1 in cycle ``c+6``, and ``status_overflow[d]`` is set for every domain ``d`` with a member in a dropped group.
With all eight domains at the minimum period of four cycles and both edges enabled, at most four groups fall in any cycle when the sequencer spreads the domains' phases, and the block sustains four edges per cycle.

Status
------

The sticky flags ``late``, ``overflow`` and ``error`` of each domain are kept inside the block and shown on ``status_*`` one cycle later.
A flag is set at the end of the cycle of its event and read as 1 on its output from the cycle after next.

.. list-table::
   :header-rows: 1

   * - flag
     - event in cycle ``x``
     - output is 1 from
   * - ``late``
     - a marker dropped as late in the head window
     - ``x+2``
   * - ``overflow``
     - a group dropped, whose lane cycle is ``x+1``
     - ``x+2``
   * - ``error``
     - a word in its slice input stage that is reserved, a configuration packet with an unknown address or a global address on a stream other than 0, or a marker that fails the order check
     - ``x+2``

The flags are cleared only by ``rst_n`` and by the configuration register ``STATUS_CLEAR``.
A set and a clear of one flag in the same cycle leave it set.
``status_active[d]`` is 1 from the cycle after a domain is started (cycle 5 of its realignment) and 0 from the cycle after it is parked.

Configuration registers
-----------------------

A configuration packet writes one register.
It is accepted like a vector, reserves no entry and takes effect in cycle ``a+3``.
Global registers may be written only from stream 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - scope
     - bits
     - reset
     - function
   * - 0x00
     - ``STATUS_CLEAR``
     - domain
     - 2:0
     - 
     - writing 1 clears ``late`` (bit 0), ``overflow`` (bit 1), ``error`` (bit 2) of the stream's own domain; the clear acts in cycle ``a+2``
   * - 0x20
     - ``RESTART_LEAD``
     - global
     - 15:0
     - 12
     - cycles from a match event's cycle 1 to the common start ``T``
   * - 0x21
     - ``NOW_LOAD``
     - global
     - 47:0
     - 
     - ``now`` equals ``data`` in cycle ``a+3`` and advances from there

Any other address, and a global address on streams 1 to 7, is ignored and sets ``status_error[d]``.
The reset value of ``RESTART_LEAD`` is the shortest lead that keeps both edges of the first vector after a restart on time: the vector is accepted in cycle 4 at the earliest, its later marker reaches the head buffer in cycle 13, and ``T = now(1) + 12`` falls in cycle 13.
A smaller value is accepted, and the first edges after a restart may then be dropped as late.

Realignment
-----------

A match event is ``match_valid`` at 1 in cycle 0.
It names the domains in ``match_domains``, which it flushes and restarts on the common start ``T``.

.. list-table::
   :header-rows: 1

   * - cycle
     - effect
   * - 0
     - the event is taken at the west pins
   * - 1
     - ``T = now + RESTART_LEAD``, with both values as they are in cycle 1
   * - 2, 3
     - drain: ``vec_ready`` is 1 on every named stream
   * - 3
     - flush: every named domain releases no marker and drops none as late, and its port, slice input, write register, queue, reads in flight and head buffer are cleared; ``S`` and ``L`` are set to ``T``, ``R`` to 0; the domain is started
   * - 4
     - the named domains accept vectors; ``match_restart`` is 1 and ``match_timestamp`` shows ``T``
   * - 5
     - ``status_active`` is 1 for every named domain

On a named stream every word accepted in cycles 1 to 3 is discarded, whether vector, configuration packet or reserved word, and sets no flag.
A vector accepted in cycle 0 or earlier loses every marker not popped by cycle 2.
A configuration packet accepted in cycle 0 or earlier takes effect as usual.
A word that the sequencer holds at the port during the event is taken in cycle 2 and discarded, so a stream whose queue was full starts again with the others.
The sequencer learns of the restart from the match event, which it receives as the block does, and offers the first vector of its new pattern in cycle 4 or later.
``match_timestamp`` holds ``T`` until the next restart and is 0 after reset.
In releases 1.0 to 1.3 and 2.0, ``match_restart`` is 1 for one cycle for each event, also for an event that names no domain, and ``match_timestamp`` then shows that event's ``T``.

In releases 1.4 to 1.6 and 2.1 to 2.3, an event that names no domain (``match_domains`` at 0) gives no ``match_restart``, and ``match_timestamp`` keeps the value that it had before, in the event's cycle 4 and after it.
Such an event is still taken and passes cycles 1 to 4 as any other does, so the events before and after it keep their cycles.
A named event one cycle before or after it, or during its cycles 1 to 4, restarts its domains in its own cycle 4 with its own ``T``.
Every other behaviour of the realignment is that of release 1.3.

Events are taken in every cycle and overlap freely.
A domain named by two events is flushed twice and starts on the later ``T``, and each event discards and flushes as its own cycles above give.

Parked domains
--------------

After reset, and after a memory test, every domain is parked: ``vec_ready`` is 0 and ``status_active`` is 0 until a match event names the domain.
Only a restart gives a domain a start time, so every started domain has a defined ``T``, and domains restarted together share it.
The sequencer starts a run with a match event that names the domains it uses.
``RESTART_LEAD`` and ``NOW_LOAD`` can be written once domain 0 has been started, and a further event then restarts the domains on the new time base.

Resets
------

``rst_n`` resets the ``clk`` domain.
It asserts at once and is released through a two-stage synchronizer: when ``rst_n`` rises within cycle ``r``, the block leaves reset at the end of cycle ``r+1`` and cycle ``r+2`` is the first cycle after reset, with ``now`` at 0.
A match event in cycle ``r+2`` is taken.
This count holds when ``rst_n`` rises at least 1 ns away from a rising edge of ``clk``; closer to the edge it may be one cycle more.
``rst_n`` must stay low for at least 150 ns, three ``tck`` periods, so that the test access port sees it.
A reset of the ``clk`` domain clears every domain, the flags, ``now``, the configuration registers and a running memory test, and parks every domain.
This holds also when ``rst_n`` falls inside a restart, in any of the four cycles after a match event: the restart is cancelled, no ``match_restart`` follows, and a match event is taken again from the first cycle after reset.
The test access port samples the ``clk`` domain's reset through two ``tck`` flip-flops, so its flag is set at the second rising edge of ``tck`` after ``rst_n`` falls and acts from the third, and it is cleared at the second rising edge after the block leaves reset; when ``rst_n`` falls, or the block leaves reset, less than 7.2 ns before a rising edge of ``tck``, the count from it may be one edge more.
In releases 1.6 and 2.3 that is so in both directions; up to release 1.5 and in releases 2.0 to 2.2 the test access port sees the reset at once.
While the flag is set, the ``core_in_reset`` bit reads 1, a memory test start is refused, and a request in progress is withdrawn, so a test in progress ends with ``busy`` and ``done`` at 0 and every ``pass`` bit at 0.
A test counts as in progress until its result is complete: in releases 1.6 and 2.3 the result completes at the second rising edge of ``tck`` at which the TAP sees ``done`` at 0 (the first in earlier releases), so a reset that clears ``done`` and the pass bits while they are being copied always withdraws the test.
A memory test start in Update-DR before the flag acts is accepted and then withdrawn in the same way, and ``refused`` stays 0.

``trst_n`` resets the ``tck`` domain and the TAP controller, also asynchronously, and must stay low for at least 150 ns.
Its release passes a two-stage synchronizer on ``tck``, so the TAP controller ignores the first two rising edges of ``tck`` after ``trst_n`` rises and acts on ``tms`` from the third.
The test equipment holds ``tms`` at 1 during those edges.
It clears the TAP's result register, so every ``pass`` bit and ``done`` read 0.
The ``clk`` domain samples ``trst_n`` through two ``clk`` flip-flops, so the flag of its memory-test state machine is set at the second rising edge of ``clk`` after ``trst_n`` falls and acts from the third, and is cleared at the second rising edge after ``trst_n`` rises; when ``trst_n`` falls or rises less than 7.2 ns before a rising edge of ``clk``, the count from it may be one edge more.
The machine takes no memory test start while the flag is set.
A request that reaches the ``clk`` domain before the flag acts starts a test, which then runs as a test already running.
The ``clk`` domain takes the request at the rising edge that begins the cycle before its arrival cycle, so a ``trst_n`` that falls in the fifth cycle before the arrival cycle or earlier stops it, and one in the fourth cycle may.
In releases 1.6 and 2.3 that is so in both directions; up to release 1.5 and in releases 2.0 to 2.2 the ``clk`` domain sees ``trst_n`` fall at once.
A test already running in the ``clk`` domain runs to its end and parks the domains, and its results are lost.
In test mode (``test_mode`` at 1) ``rst_n`` acts directly, without the synchronizer, so the cycle in which ``rst_n`` rises is the first cycle after reset, and ``trst_n`` does not act on any ``clk`` register, so that every scan chain shifts while the TAP is held in reset.

No port accepts a transfer while the logic behind it is in reset: ``vec_ready`` is 0, match events are ignored during ``rst_n``, and the TAP takes no instruction during ``trst_n``.

Test access port
----------------

The TAP follows IEEE 1149.1 for its controller states, with ``tms`` and ``tdi`` sampled on the rising edge of ``tck`` and ``tdo`` changed on the falling edge.
The instruction register is 4 bits long and captures 0101.
``tdo`` is 0 outside the Shift-IR and Shift-DR states.
The block has no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, see below; selected after TAP reset
   * - ``MBIST_START``
     - 1000
     - 1 bit; Update-DR with 1 requests a memory test
   * - ``MBIST_STATUS``
     - 1001
     - 20 bits, read only, loaded at Capture-DR
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

.. list-table:: ``IDCODE`` of each release
   :header-rows: 1

   * - release
     - ``IDCODE``
     - version (bits 31 to 28)
   * - 1.0
     - 0x1C7A5001
     - 1
   * - 1.1 (ECO 1)
     - 0x2C7A5001
     - 2
   * - 1.2 (ECO 2, fill only)
     - 0x2C7A5001
     - 2
   * - 2.0 (160 MHz grade)
     - 0x3C7A5001
     - 3
   * - 1.3 (spare cells, revision cells, decap)
     - 0x4C7A5001
     - 4
   * - 1.4 (metal revision of 1.3, no restart for an event without a domain)
     - 0x5C7A5001
     - 5
   * - 2.1 (160 MHz grade on release 1.4's function)
     - 0x6C7A5001
     - 6
   * - 2.2 (160 MHz grade with clock gates on idle register banks)
     - 0x7C7A5001
     - 7
   * - 1.5 (release 2.2's function at 140 MHz on a smaller outline)
     - 0x8C7A5001
     - 8
   * - 1.6 (release 1.5 with a head buffer of ``HEAD_DEPTH + 4`` and the reset flags sampled)
     - 0x9C7A5001
     - 9
   * - 2.3 (release 2.2 with release 1.6's head buffer and sampled reset flags)
     - 0xAC7A5001
     - 10

Release 2.0 is the 160 MHz grade, synthesized and laid out anew from the sources of release 1.2, so its netlist differs from every earlier one and it takes the next version.
For the same inputs in ``clk`` cycles, every port of both grades behaves the same, cycle by cycle.
What is set in nanoseconds or paced by ``tck`` takes the number of ``clk`` cycles that its time gives at each period: the minimum length of ``rst_n``, the arrival of a memory-test request and the copy of its results to the TAP.
Release 1.3 is built anew from synthesis with spare cells and decap, so its netlist differs from every earlier one and it takes the next free version, 4, although its number follows 1.2.

From release 1.3 on, the four version bits are not constants of the logic.
Each bit comes from a pair of tie cells beside the TAP, one tie-high and one tie-low, with the bit's net on one of them (``u_tap.g_revision[N].u_revision.u_high`` and ``u_low``, bit N of the version).
A revision made by metal and vias alone steps the version by moving each changed bit's net from one cell of its pair to the other, so that the chip's test program can tell the revisions apart.
Release 1.3 holds 4 (0100): bit 2 on its tie-high cell, bits 0, 1 and 3 on their tie-low cells.
Release 1.4 is a revision of release 1.3 in metal and vias alone and holds 5 (0101), with bit 0 moved to its tie-high cell.
Release 2.1 is the 160 MHz grade built anew from release 1.4's sources, so it takes the next version, 6 (0110), with bits 1 and 2 on their tie-high cells.
Release 2.2 holds 7 (0111), with bits 0, 1 and 2 on their tie-high cells, release 1.5 holds 8 (1000), with bit 3 alone on its tie-high cell, release 1.6 holds 9 (1001), with bits 0 and 3 on their tie-high cells, and release 2.3 holds 10 (1010), with bits 1 and 3 on their tie-high cells.

Bits 27 to 0 are the same in every release: part number 0xC7A5 in bits 27 to 12, manufacturer identity 0 in bits 11 to 1, and bit 0 fixed at 1.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 15:0
     - ``pass``
     - macro ``m`` passed a complete test; macros ``2d`` and ``2d+1`` are the low and high word of domain ``d``
   * - 16
     - ``done``
     - the last test requested has completed
   * - 17
     - ``busy``
     - a test is requested or running
   * - 18
     - ``core_in_reset``
     - the ``clk`` domain is in reset
   * - 19
     - ``refused``
     - a request was refused since the last accepted one

A request is accepted when ``busy`` and ``core_in_reset`` are 0, and is then marked busy with ``done`` and every ``pass`` bit at 0.
Otherwise it is refused and sets ``refused``.
Data shifted out lowest bit first.

Memory test
-----------

An accepted request reaches the ``clk`` domain through synchronizers.
There every domain is flushed as in a realignment's cycle 3 and parked, with no drain cycles, so ``vec_ready`` stays 0, and every match event in progress is cancelled.
A cancelled or ignored event gives no ``match_restart`` and leaves ``match_timestamp`` unchanged.
The request is set on the rising edge of ``tck`` that leaves Update-DR, and its arrival cycle, in which the domains are flushed, is the fourth or fifth ``clk`` cycle after the cycle in which that edge falls.
An event taken in the four cycles before the arrival cycle is cancelled from the cycle before it, and later ones are ignored.
One taken four cycles before the arrival cycle still flushes its domains in its cycle 3, the cycle before the arrival cycle.
``vec_ready`` is 0 from the cycle after the arrival cycle and ``status_active`` from the cycle after that.
A ``RESTART_LEAD`` or ``NOW_LOAD`` packet accepted two cycles before the arrival cycle still takes effect.
Match events are ignored while the test runs.
After one idle cycle of both ports of every SRAM, the SRAMs' ``BIST_EN`` inputs rise and all 16 macros are tested together through their own test ports with a March C- sequence over all 256 words, with all-zero and all-one data:
up (write 0); up (read 0, write 1); up (read 1, write 0); down (read 0, write 1); down (read 1, write 0); up (read 0).
A macro passes when every read returned the expected word.
After the last read ``BIST_EN`` falls with an idle cycle on each side, and the ``clk`` domain reports done and a pass bit for each macro to the TAP.
A pass bit in the ``clk`` domain is 0 after reset and is set only at the end of a complete test without a miscompare, so a reset at any moment of the transfer to ``tck`` can only clear a pass, never show one.
The domains stay parked after the test until a match event restarts them.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration packet and match event on one domain
     - a packet accepted in cycles 1 to 3 of the event is discarded; one accepted earlier takes effect in its cycle ``a+3``
   * - ``NOW_LOAD`` or ``RESTART_LEAD`` and a match event
     - the event reads both in its cycle 1 as they are then
   * - two match events on one domain
     - both flush it, the later ``T`` stands
   * - a match event that names no domain and a named one within four cycles
     - the named event restarts in its own cycle 4, and the event without a domain gives ``match_restart`` in its cycle 4 up to release 1.3 and in release 2.0, and none in releases 1.4 to 1.6 and 2.1 to 2.3
   * - a match event and a memory test
     - the test cancels events in progress and ignores new ones
   * - a flush and reads in flight
     - reads decided before the flush never reach the head buffer
   * - a write and a read of one SRAM address
     - cannot meet: a marker is read in the cycle after its write at the earliest
   * - a late set and ``STATUS_CLEAR`` in one cycle
     - the flag stays set
   * - two edges of one domain at one instant
     - two groups, occurrence 0 and 1, on two lanes
   * - edges of several domains at one instant
     - one group, led by the lowest domain, with all of them in ``edge_merged``
   * - ``rst_n`` during the copy of test results
     - in releases 1.6 and 2.3 the test is withdrawn, with ``done``, ``busy`` and every pass bit at 0, unless its result completed before the TAP saw the reset; in earlier releases the copy may lose pass bits, never gain one
