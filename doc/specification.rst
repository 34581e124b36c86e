Isopod-RSS specification
========================

Isopod-RSS is the receive-side scaling dispatch and ring manager behind the
single 400 GbE port of a server network controller. It is one flat block,
``isopod_rss``, on ASAP7, clocked by one core clock ``clk`` at 1.05 GHz
(952 ps) at the slow corner (SS, 0.63 V, 100 C). Frames arrive from the parser
on a 512-bit stream, are hashed and steered to a receive ring, wait in a
staging buffer, and are written into host buffers through a 512-bit AXI4
master. Four ring-manager slices (parameter ``SLICES``, 2 to 5) own 128 rings
each. The block holds 33 SRAM macros at ``SLICES = 4``.

What the ports and registers show is given in *Isopod-RSS interface*. This
guide gives the units, the pipeline, the memories, the ring slice's schedule,
clocking, reset and scan, derives the main sizes and margins, and plans the
spare cells.

Units
-----

Instance names are fixed, because the floorplan, clock and scan scripts find
the units by them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Module
     - Job
   * - Receive interface
     - ``u_rx``
     - ``rss_rx``
     - Port registers and skid buffer on ``rx_``, first-beat detection, byte count of the last beat
   * - Field extraction
     - ``u_extract``
     - ``rss_extract``
     - Picks addresses and ports from the first beat by the header-type flags
   * - Toeplitz hash
     - ``u_hash``
     - ``rss_hash``
     - 32-bit hash of up to 288 input bits with the 320-bit key, two stages
   * - Indirection table
     - ``u_indirection``
     - ``rss_indirection``
     - 1,024 entries of 16 bits in one 256x64 macro, a written flag per word
   * - Dispatch
     - ``u_dispatch``
     - ``rss_dispatch``
     - Frame record queue, per-slice input queues, frame-order tag queue
   * - Staging buffer
     - ``u_staging``
     - ``rss_staging``
     - 512 beats in eight 256x128 macros, frame-end queue, frame limit
   * - Ring slice
     - ``g_slice[k].u_slice``
     - ``rss_slice``
     - Ring states, pointers, descriptor cache, completion lines, prefetch, timeouts, drain
   * - Write issuer
     - ``u_issuer``
     - ``rss_issuer``
     - AXI4 write and read channels, frame order, writeback queue, response tracking
   * - Configuration
     - ``u_config``
     - ``rss_config``
     - Request and response packets, key, registers and counters
   * - Events
     - ``u_events``
     - ``rss_events``
     - Event queue and arbiter onto ``evt_``
   * - Reset synchronizer
     - ``u_reset_sync``
     - ``rss_reset_sync``
     - Two flops with asynchronous clear, bypassed by ``scan_mode``

Every macro sits behind a wrapper (``rss_sram_256x128``, ``rss_sram_256x64``,
``rss_regfile_128x64``) whose macro instance is ``u_macro``. Clock gates are
``rss_clock_gate`` wrappers of the kit's ``ICGx1_ASAP7_75t_R``. Shared types and
sizes are in the package ``rss_pkg``.

Pipeline
--------

The latency target is 11 cycles from the edge that accepts a frame's first
beat to the first cycle in which ``m_axi_awvalid`` carries that frame's first
address, without contention and with the descriptor cached. The schedule uses
10, one more than the plan's nine because the dispatch output is registered
ahead of the long wires to the slices.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - First beat accepted into the receive registers
   * - E1
     - Extracted hash input (up to 288 bits), function and flags registered
   * - E2, E3
     - Hash stages 1 and 2 registered
   * - E4
     - Indirection macro captures the word address ``{function, hash[6:2]}``
   * - E5
     - Entry selected by ``hash[1:0]`` registered as the ring number
   * - E6
     - Dispatch registers the frame into its slice's input register
   * - E7
     - Ring configuration macro (parameter word) and pointer register file capture the ring
   * - E8
     - Descriptor cache captures ``{ring, head[1]}`` in bank ``head[0]``
   * - E9
     - Buffer address, buffer size and frame tags registered as the slice's result
   * - E10
     - Write address registered in the issuer and driven on ``m_axi_aw*``

The first beat is written into the staging buffer at E1 or E2 (the next write
cycle) and read back on the next read cycle, so it waits in the issuer's read
queue by E5. The spare cycle is for a register on the issuer's wires if
placement asks for one.

The front end (E0 to E6) never stalls. The staging buffer takes a first beat
only while it holds fewer than 32 frames that the write issuer has not
finished taking, and the receive registers hold up to two more beats. Every
frame that enters the front end therefore has room in the dispatch queues.

Unit interfaces
---------------

Every interface below is valid and ready unless marked as a pulse or a level.
Data buses are shared where the table says "shared", with one valid and ready
per slice. Ring numbers inside a slice are 7 bits (``ring mod 128``); the slice
of ring ``r`` is ``r / 128``. Widths are for ``SLICES = 4``.

Receive to staging and extraction
  ``rx_beat_valid``, ``rx_beat_ready``, ``rx_beat_data[511:0]``,
  ``rx_beat_first``, ``rx_beat_last``, ``rx_beat_bytes[6:0]`` (bytes in the
  beat, 1 to 64). ``rx_beat_ready`` comes from the staging buffer and already
  includes the frame limit for a first beat. On every accepted first beat the
  receive interface also raises ``hdr_valid`` (pulse) with ``hdr_data[511:0]``
  and ``hdr_user[7:0]`` to the extraction, and ``count_frame`` (pulse) to the
  configuration unit.

Extraction to hash
  ``tuple_valid`` (pulse), ``tuple_data[287:0]`` with the first hash input bit
  in bit 287 and zeros after the last used bit (zeros add nothing to a
  Toeplitz hash), ``tuple_user[7:0]``.

Hash to indirection
  ``hash_valid`` (pulse), ``hash_value[31:0]``, ``hash_user[7:0]``. From the
  configuration unit: ``key[319:0]`` (key bit 0 is ``key[319]``) and
  ``key_written`` (level).

Indirection to dispatch
  ``ring_valid`` (pulse), ``ring_number[15:0]``, ``ring_hash[31:0]``,
  ``ring_user[7:0]``. From the configuration unit: ``table_write_valid``,
  ``table_write_index[7:0]``, ``table_write_data[63:0]``, answered by
  ``table_write_done`` (pulse) once the word is written. Frames have priority
  on the macro.

Dispatch to slices
  For each slice ``k``: ``frame_valid[k]``, ``frame_ready[k]``,
  ``frame_ring[k][6:0]``, ``frame_hash[k][31:0]``, ``frame_user[k][7:0]``. The input
  register of each slice is the register of edge E6. ``frame_entered[k]``
  (pulse) is raised in the cycle after dispatch takes a frame for slice ``k``,
  into its queue or straight into the input register. To every slice:
  ``frame_accepted`` (pulse, the cycle after a first beat is taken on
  ``rx_``), ``frame_left`` (pulse, the cycle after dispatch takes any frame)
  and ``front_count[3:0]``, the number of frames taken on ``rx_`` that have
  not reached dispatch, counted from the two pulses.

Dispatch to issuer
  ``order_valid``, ``order_ready``, ``order_slice[2:0]``, ``order_drop``: one
  tag per frame in arrival order. ``order_drop`` marks a frame whose ring
  number is ``128 SLICES`` or more, which reaches no slice. ``count_drop_no_ring``
  (pulse) goes to the configuration unit.

Slice to issuer, frame results
  For each slice: ``result_valid``, ``result_ready`` (a registered pulse in the
  cycle after the issuer took the result), ``result_drop``,
  ``result_ring[6:0]``, ``result_slot[1:0]``, ``result_buffer[63:6]``,
  ``result_units[9:0]`` (buffer size in 64-byte beats), ``result_hash[31:0]``,
  ``result_user[7:0]``. One result per frame in the slice's frame order. A
  slice starts a frame only when it has room for its result.

Staging to issuer
  ``stage_valid``, ``stage_ready``, ``stage_data[511:0]``, ``stage_last``,
  ``stage_bytes[6:0]``: the beats of every frame, in arrival order, dropped
  frames included. The issuer takes the beats of a dropped frame and writes
  none of them.

Issuer to slice, completions
  For each slice: ``complete_valid``, ``complete_ready``; shared
  ``complete_ring[6:0]``, ``complete_slot[1:0]``, ``complete_bytes[15:0]``,
  ``complete_truncated``, ``complete_hash[31:0]``, ``complete_user[7:0]``. The
  issuer sends a frame's completion once it has issued the frame's last write
  address.

Slice to issuer, writebacks
  For each slice: ``writeback_valid``, ``writeback_ready``,
  ``writeback_ring[6:0]``, ``writeback_address[63:6]``,
  ``writeback_slots[3:0]`` (the strobed 16-byte slots),
  ``writeback_count[2:0]``, ``writeback_error`` (a write of the ring failed
  since its enable), ``writeback_line[511:0]`` (slot ``s`` in bits ``128 s + 127 : 128 s``). The
  issuer gives the entry the number of write addresses issued so far as its
  sequence number, and sends it once that many write responses have returned.
  To the slices: ``writeback_issued[7:0]`` (entries accepted) and
  ``writeback_answered[7:0]`` (writeback responses returned), both wrapping
  counts.

Slice to issuer, descriptor reads
  For each slice: ``fetch_valid``, ``fetch_ready``, ``fetch_address[63:6]``.
  Returns for each slice: ``fill_valid``, ``fill_ready``; shared
  ``fill_data[511:0]`` and ``fill_error``. Reads of one slice return in
  order, because they share ``arid``.

Issuer to slices, write errors
  ``write_error_valid`` (pulse) and ``write_error_ring[8:0]``, one cycle after
  the response is accepted, whether or not its event has room. The slice of that ring stops it if it is Enabled and sets its
  write-error flag. The issuer itself marks the ring's writebacks in its
  queue, and those it accepts in the next 7 cycles, before the flag reaches
  ``writeback_error``. It keeps the ring of every error of those 7 cycles, so
  errors of several rings in close succession mark each ring's lines.
  Writebacks already read out of the queue are marked in the write data
  register until their beat is presented.

Events
  From the issuer: ``issuer_event_valid``, ``issuer_event_ready``,
  ``issuer_event_data[15:0]`` (writebacks and write errors). From each slice:
  ``slice_event_valid``, ``slice_event_ready`` and
  ``slice_event_data[15:0]`` (read errors). To the slices:
  ``event_queued[7:0]`` and ``event_sent[7:0]``, both wrapping counts. The
  queue holds 16 events.

Configuration to slices
  For each slice: ``request_valid``, ``request_ready``; shared
  ``request_op[2:0]`` (0 configure, 1 enable, 2 disable, 3 doorbell, 4 read
  pointers, 5 read state), ``request_ring[6:0]``, ``request_data0[63:0]``,
  ``request_data1[63:0]``. Back: ``response_valid`` (pulse),
  ``response_status[1:0]``, ``response_data[63:0]``. One request is
  outstanding at a time. Also to the slices: ``timeout_tick`` (pulse every
  ``TIMEOUT`` cycles, never when it is 0).

Counters
  Pulses to the configuration unit: ``count_frame`` (receive),
  ``count_drop_no_ring`` (dispatch), ``count_drop_disabled[k]``,
  ``count_drop_empty[k]``, ``count_read_error[k]`` (slices),
  ``count_truncated`` and ``count_write_error`` (issuer).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count at ``SLICES = 4``
     - Organisation
   * - Staging buffer
     - ``fakeram_256x128``
     - 8
     - Beats ``2 w`` in banks 0 to 3 and ``2 w + 1`` in banks 4 to 7, word ``w``
   * - Indirection table
     - ``fakeram_256x64``
     - 1
     - Four 16-bit entries a word, word ``{function, hash[6:2]}``
   * - Descriptor cache
     - ``fakeram_256x128``
     - 2 per slice
     - Slot ``s`` of ring ``r`` in bank ``s[0]`` at word ``{r, s[1]}``
   * - Completion lines
     - ``fakeram_256x128``
     - 2 per slice
     - As the descriptor cache
   * - Ring configuration
     - ``fakeram_256x64``
     - 1 per slice
     - Word ``{r, 0}`` base address, word ``{r, 1}`` size (log2) and buffer size
   * - Ring pointers
     - ``fakeregfile_128x64``
     - 1 per slice
     - Word ``r``: head, fetch, tail and writeback, 16 bits each

The kit's SRAM models OR a write into the old word, and its register file model
has the wrong ports, so each wrapper comes with the project's own simulation
model (``rtl/models``). A read returns the word in the cycle after the edge that
captured the address, and a read during a write of the same word returns the
old word. The pointer register file has both clocks on ``clk``, so a ring's
pointers are read and written back in the same cycle, and the slice bypasses a
word written in the cycle that it is read. SRAM contents are random at power-up
and are never used as state without a flop that says they were written: the
ring's state flops guard its pointers, configuration, descriptors and
completions, and a written flag per table word guards the table.

The staging buffer writes on even cycles and reads on odd cycles. A write cycle
writes one beat or two (each half has its own address and enables), and a read
cycle reads two.

Ring slice
----------

Each slice keeps, for each of its 128 rings, flops for the ring state (two
bits), the completed count (three bits, completions stored beyond the
writeback pointer), the timeout age (two bits), a read-in-flight flag, a
wants-fetch flag and a write-error flag. Everything else lives in its four
memories.

A frame's start reads the ring's pointer word and parameter word (E7), and
then (E8) one of:

- drop as disabled, if the ring is not Enabled;
- drop as empty, if head equals tail;
- wait, if head equals fetch but not tail (its descriptor is being read); the
  start is tried again once the read has returned;
- use the descriptor in slot ``head[1:0]``, and write head plus one back.

A slice starts a frame in any cycle at least four cycles after its previous
start. Frames have priority on every memory. Completions, descriptor read
returns, writeback readouts, descriptor read requests, doorbells, configuration
requests and the drain use the other cycles, in that order of priority.

A completion is written into the completion lines at the frame's slot and
raises the completed count. The slot 3 completion of a line, and a timeout,
start a writeback readout, which reads the two words of the line in two cycles,
strobes the slots from ``writeback[1:0]`` over the completed count, and passes
the line to the issuer. The writeback pointer then moves by that count, and the
count drops by it. A completion into the next line of the same ring waits until
a pending readout of that ring has read its line, because slot 0 of the next
line shares the words of the line being read.

``timeout_tick`` raises the age of every ring with a nonzero count, and a ring
whose age reaches 2 asks for a writeback. The age is cleared by every readout
of the ring, so a partial writeback leaves between ``T`` and ``2T`` cycles
after the first completion that waits, plus its wait for a free cycle and for
room in the writeback queue.

A ring wants a descriptor read when it is Enabled, has no read in flight,
``fetch`` differs from ``tail``, and ``fetch - head`` is less than 4. The read
fetches the aligned line of ``fetch``. On return, the slots from ``fetch`` up
to the first of the tail taken when the read was requested, ``head + 4`` and
the line's end are written, and ``fetch`` moves to that bound. The tail must be
the one at the request, because a doorbell that arrives after host memory has
read the line would otherwise make the slice keep a descriptor that the line
did not contain (the ring-message model's first counterexample). A return whose store stopped at the line's end
asks for the next line at once. A read check that finds the ring's read in
flight leaves its wants-fetch flag set, because a doorbell may have set it
after that read took its tail. The ring is checked again once the read has
returned. Among the rings that want a read, those with
two or fewer descriptors cached are served first, because a read of a fuller
ring stores fewer slots and every read takes a slot of the shared return bus.
A read returning with an error writes nothing, stops the ring and sends a
read-error event.

The slice takes a return into its own fill register in the cycle that
``fill_valid`` is seen, so the issuer's return register is free after one
cycle, and the two descriptor banks have their own addresses, so a return of
up to two slots is stored in one cycle. A frame that waits for its descriptor
is tried again in the cycle its descriptors are stored.

The slice counts the frames that dispatch has taken for it and that have not
started. Dispatch also counts the frames between the receive port and itself
(``front_count``), which are at most nine: two in the receive registers and one
a cycle in the header pipeline. When a slice accepts an enable, it notes both
counts. The enable waits before its check until the noted front frames have
reached dispatch, and until the frames queued for the slice then, and those of
the front frames that were for it, have started. Those frames start before the
enable changes the ring, so a frame that arrived while the ring was not Enabled
is dropped as disabled and never takes a descriptor of the enable. Frames
reach dispatch in arrival order, so the first front frames to reach it are the
noted ones. With no frame queued for the slice and none in the front end the
enable waits no cycle. Frames stay in the receive registers while the staging
buffer has no room, so an enable can wait there until writes resume.

A write error stops the ring if it is Enabled, and sets the ring's
write-error flag in every state. Only an enable clears the flag. The error
reaches the slice's register at the second edge after its response is
accepted, and the ring stage sees the ring Stopped from the issue cycle that
follows, so it drops the ring's frames and launches no read. The slice copies
the flag of the ring whose line it reads out into ``writeback_error`` in every
cycle until the issuer takes the line, so a line that waits for room in the
writeback queue still takes an error that arrives meanwhile. A read error
stops the ring but leaves the flag clear.

A disable moves the ring to Draining. Once ``head`` equals ``writeback`` plus
the completed count (every started frame has completed) and no read is in
flight, the slice writes back any completed slots, then waits until
``writeback_answered`` reaches the value that ``writeback_issued`` had after
that writeback was accepted. The issuer counts an answer when the writeback's
event enters its own two-entry event register, which can stay full while the
event queue is full, so the slice then waits for ``2 (SLICES + 1)`` cycles in
which the queue has room for two more events, and only then takes the value of
``event_queued``. By then the round-robin arbiter has moved the issuer's
register into the queue. Once ``event_sent`` reaches that value the ring is
Disabled and the response is sent. Writebacks and events of one slice leave in
order, so these counts are enough.

Write issuer
------------

The issuer takes frames in the order of the tag queue. For each it waits for
the result of its slice, then takes its beats from the staging buffer. Each
beat below the buffer size becomes one write address and one data beat. When
the frame's last beat has been taken, the completion goes to the slice.

The writeback queue holds 8 lines. An entry leaves when the count of write
responses reaches its sequence number. The head's due flag is a register, set
at the edge that counts that response, because it is computed for the count
and the head after the edge, so the line enters the write address and data
registers at the next edge. Writebacks have priority over data on
the write channels. All writes use ID 0 and one beat, so responses return in
order, and the issuer keeps a queue of outstanding frames (ring and last
sequence number) to find the ring of a write that failed, and a queue of
outstanding writebacks to send each one's event when its response returns.
With 8 entries the queue covers a write response time of 32 cycles at the
goal of 760 frames per 1,000 cycles (8 lines of 4 frames in 42 cycles at the
bound of 0.19 lines a cycle). A longer response time ``L`` lowers the rate,
without loss. Two queues then bound it: the 34 outstanding frames (a queue of
32 and a head register of 2) give ``34 / (L + 4)`` frames a cycle, and the 8
writeback lines, each held ``L + 3`` cycles, give ``4 x 8 / (L + 3)`` when every
line carries 4 frames. At 300 cycles that is 112 and 105 frames per 1,000
cycles.

The writeback bound holds while line completions are spread out. Each ring has
one completion line, so a frame that starts a ring's next line waits in the
slice until the previous line has entered the writeback queue, and the issuer,
which takes frames in order, stops meanwhile. A burst of ``B`` lines that
complete together costs about ``(B / 8 - 1)(L + 3)`` cycles, less the data of
one pass of frames. The queue run of the testbench completes 128 lines in one
pass and measures 83 frames per 1,000 cycles at 300 cycles. A copy of that
run with monitors on the issuer and the slices (seed 1, not kept in the
repository) measured a stall of 3,349 cycles in its window of 12,221, against
about 3,340 from the formula.

The issuer holds one write response and looks up its ring in the next cycle.
A write error is then counted, marked in the writeback queue and in the write
data register, and sent to the slices at once. Its kind 2 event, and the event of a writeback's response, go
to the event register if it has room, and otherwise wait in a held-event
register of two entries, the error first. ``m_axi_bready`` is low while events
are held, so no response waits for its lookup behind them.

The write address and data registers hold two writes each. The data beat of a
writeback is held back until its address is presented, because the write
error bit of its completions must follow every error up to that cycle. The
data register keeps the ring of each writeback that it holds and sets the bit
at its output while the beat waits. A data beat of a frame is never held.

The read channel serves the slices in turn (``arid`` is the slice number), and
each return goes to the slice that its ``rid`` names.

Clock, reset and test
---------------------

The single clock ``clk`` enters at the southwest corner. The SDC names it
``clk``, in modes ``func`` (952 ps) and ``shift`` (10 ns, ``scan_mode`` = 1,
``scan_en`` free).
Clock gates sit in each slice (per-ring flop arrays), in the issuer
(writeback queue, write and read registers), and on the wide data registers of
the staging buffer, dispatch and event queue, where they replace the load
multiplexers. Each gate's enable is ORed with reset, so gated flops see
the reset edges, and ``scan_en`` opens every gate.

``rst_n`` goes only to ``rss_reset_sync``. Its output forces every ``tready``,
``valid`` and ``ready`` output low at once, and resets the control state
synchronously at every edge while asserted: valid bits, counters, state
machines, handshake registers, ring states and written flags. Data registers
have no reset, because the kit's scan flops have no reset pin and a gate on
every data flop would cost about 14,000 cells.

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

The transition at every pin of the clock tree, from ``clk`` through the tree
buffers and clock gates to the clock pins of the flops and SRAMs, must stay at
or under 60 ps at every corner. Each mode's constraints give it in one line,
``set_max_transition 60 -clock_path [all_clocks]``, and ``make clock-slew``
takes the limit from that line and holds every pin of the tree to it on
sign-off's extracted wires.

The limit follows from what the clock slew does to the cells that the tree
drives. ``scripts/clock_slew_table.py --netlist build/flow/results/6_final.v``
reads the kit's Liberty and prints the figures below for every flop type in
the netlist, for the SRAMs and for the tree buffers. For
``SDFHx1_ASAP7_75t_R``, which makes up 93% of the flops, at a data slew of
20 ps and 2 fF on QN, the worse of rise and fall is (ps):

======  ============  ======  ======  ======  ======  ======  ======  ==================
Corner  Figure        10      20      40      60      80      100     Per 10 ps, 20 to 60
======  ============  ======  ======  ======  ======  ======  ======  ==================
SS      Clock to QN   87.2    90.7    97.6    103.0   108.4   112.2   +3.1
SS      Setup of D    39.1    36.1    26.6    23.9    21.2    20.0    -3.1
SS      Hold of D     -0.3    2.9     9.0     14.5    19.9    23.1    +2.9
FF      Clock to QN   41.7    44.3    48.1    50.6    53.0    54.6    +1.6
FF      Setup of D    19.6    17.1    15.6    13.8    12.0    11.6    -0.8
FF      Hold of D     -0.9    1.3     5.3     8.7     12.1    13.4    +1.9
FF      Hold of SI    4.3     7.0     8.1     10.4    12.6    14.3    +0.8
======  ============  ======  ======  ======  ======  ======  ======  ==================

The other flops in use (``SDFHx1`` to ``SDFHx4`` and ``DFFASRHQNx1`` in LVT,
RVT and SLVT) move by about as much or less, their clock to QN by 1.2 to
3.2 ps per 10 ps at SS. The SRAM views do not depend on the clock slew at
all, and give 218 ps from clock to output and 50 ps of setup and hold at any
slew. The tree buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``,
SLVT) take 1.75 to 2.4 ps longer per 10 ps of input slew at SS, while their
output slew rises by only 0.5 to 0.7 ps, so a slow input delays its own stage
and not the stages after it.

Where both flops of a path see the same slew, the later clock to QN and the
shorter setup cancel at SS, and at FF the later output makes up all but 0.3 ps
per 10 ps of the longer hold. A path loses only where the slews of its two
flops differ. It loses 3.1 ps of setup at SS for every 10 ps by which the
launching flop is slower, and 1.9 ps of hold at FF for every 10 ps by which the
capturing flop is slower. The flow repairs setup and hold on the slews that it
estimates, so the margins pay only for slew that the estimate misses. The
tree builder's estimate put the worst register clock pin of release 1.2 at
37.8 ps at SS, where sign-off's extraction gives 44.7 ps. The limit bounds how
far any pin can drift.

On the release 1.2 layout the median register clock pin sees 28.7 ps at SS and
16.9 ps at FF, and the median tree cell input 29.3 ps at SS. A pin at the
limit, beside a partner at the median, costs:

=======================================  ==========  ==========  ==========  ==============================
Pin at the limit                         50 ps       60 ps       70 ps       Room left by release 1.2
=======================================  ==========  ==========  ==========  ==============================
Launching flop, setup at SS              6.5         9.6         12.7        +42.2 ps setup slack, 40 ps
                                                                             setup repair margin
Capturing flop, hold at FF               6.1         8.0         9.8         +8.7 ps hold slack, 10 ps hold
                                                                             repair margin
Tree cell input, its stage's delay at    3.6 to 4.9  5.4 to 7.3  7.1 to 9.6  26.0 ps under the 60 ps skew
SS                                                                           limit, 23.5 ps under the
                                                                             380 ps insertion limit
=======================================  ==========  ==========  ==========  ==============================

Hold sets the limit. At 70 ps one late capturing pin would take nearly all of
the 10 ps hold margin, and at 60 ps it leaves 2 ps. A tree stage at 60 ps
takes about a quarter of what is left under the skew and insertion limits.
The limit is therefore 60 ps. Sign-off's own clock check uses the same figure,
but only at the register clock pins and at TT, where the slews are lower (the
worst register pin of release 1.2 sees 37.6 ps at TT and 44.7 ps at SS).

Release 1.2 met the limit at every register and SRAM clock pin (44.7 ps and
38.4 ps at SS at most), but not at 22 tree cell inputs at the far ends of six
long upper nets of the tree, which reached 81.5 ps at SS. The flow now meets
it in four steps, the first three since run 23 and the last since run 31:

- The tree builder may use ``BUFx16f`` and ``BUFx24`` besides the four
  smaller buffers, and its leaves keep the libraries' aim of 37.5 ps
  (``-max_slew``). Left to the limit alone it aims the leaves at 46 ps and
  adds two or three levels to keep the upper nets under 60 ps, 22 to 37 ps
  later.
- After the tree, and after the SRAM clock buffers load the nets above the
  leaves, every driver of a clock net whose load reads over 48 ps (80% of the
  limit) on the placement's estimate is stepped up one size, in up to four
  rounds (``flow/clock_drivers.tcl``). A driver that is already the largest
  gets a twin beside it that takes the farther half of its loads, so that no
  sink changes depth. The margin covers the upper nets, which are routed on
  M6 and M7 and come out up to 30% slower than estimated.
- On the global routes, drivers of nets that read over the limit itself are
  sized the same way, and the repairs run again.
- After detailed routing, the routed wires are extracted, and every load of
  the tree over 93% of the limit gets a repeater halfway along a wire longer
  than 40 um, or else a larger driver or a twin. The changed nets are then
  routed again (``flow/post_detail_route.tcl``), and the step repeats until
  no load is over 93%, in up to three rounds. In a later round a load of a
  twin, or of a driver grown earlier, gets a repeater whatever its wire.
  Before routing, some long clock wires were estimated up to 14% faster than
  sign-off, and one or two tree pins of every layout tried came out at 60.6
  to 61.4 ps at SS.

On the release 1.7 layout and sign-off's extraction, the worst pin of the
tree reads 55.9 ps at SS, 50.7 ps at TT and 49.6 ps at FF. At every corner
it is the input of the same leaf buffer, behind a staging queue's clock
gate. The worst register clock pin reads 40.8, 35.0 and 33.2 ps, and the
worst SRAM clock pin 39.0 ps at SS (run 32).

Repair margins
~~~~~~~~~~~~~~

The flow repairs hold after the tree and again at global route, where the
wires are still estimated. Its margin above the 10 ps of hold uncertainty is
derived from how far the global-route estimate reads hold above sign-off's
extracted figure at FF. On sign-off's 100 worst hold endpoints of the layout
of run 19, attempt B (built with the flat 15 ps margin), the estimate read:

==========================  =====  ========  =========  ===========
Endpoints                   Count  Mean gap  Deviation  Largest gap
==========================  =====  ========  =========  ===========
Registers and ports         83     +1.7 ps   2.2 ps     +10.4 ps
SRAM data and address pins  17     +11.2 ps  2.6 ps     +14.4 ps
==========================  =====  ========  =========  ===========

The SRAM pins read high because the estimated wires into the macros' pins
carry about a third more capacitance than the routed ones (34.7 fF against
26.9 fF on the worst of them). Each margin starts from the mean gap, two
deviations and 3 ps kept in hand:

- Registers and ports: 1.7 + 4.4 + 3 = 9.1 ps, rounded up to 10 ps
  (``HOLD_SLACK_MARGIN``).
- SRAM pins: 11.2 + 5.2 + 3 = 19.4 ps. The flow asks for 18 ps, 3.6 ps over
  the largest gap seen, by raising the hold uncertainty at the SRAM clock
  pins to 18 ps while it repairs and taking it back before the finished
  layout is timed. 20 ps added 300 hold buffers and left sign-off's hold at
  +7.7 ps against +8.7 ps (run 19, attempts C and D).

An endpoint that still misses hold after routing is repaired on extracted
wires by the ``eco`` target (Floorplan guide, section Routing), not by a
larger margin everywhere.

Setup is repaired to 40 ps after the tree and at global route. The estimate
read setup at most 6.5 ps above sign-off on sign-off's 100 worst setup
endpoints, so a 40 ps repair keeps more than 33 ps at SS.

Outline
-------

The outline is derived from the area of the synthesized netlist at RTL freeze
(RTL of commit f8ddeaa, synthesis of run 06) at 62% utilization, with the
core about 3:2 and its long side east to west:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Macro area, 33 macros
     - 38,342.3 um2
   * - Standard-cell area after synthesis
     - 15,147.4 um2
   * - Area added by the scan flop swap
     - 1,737.4 um2
   * - Core area at 62%: (38,342.3 + 15,147.4 + 1,737.4) / 0.62
     - 89,076 um2
   * - Width: square root of 1.5 x 89,076 = 365.5 um, at least the north
       macro row's 347.84 um, rounded up to 1.08 um
     - 366.12 um
   * - Height: 89,076 / 366.12 = 243.3 um, at least two macro rows and the
       middle band (228 um), rounded up to 2.16 um
     - 244.08 um
   * - Core (aspect 1.50)
     - 366.12 x 244.08 um
   * - Die: the core with 1.08 um on every side
     - 368.28 x 246.24 um
   * - Utilization of the core at the floorplan
     - 61.8%

The flow holds this outline from the freeze on (``flow/config.mk``); it still
computes the derivation from each new netlist for comparison. The rows, macro
places and pin channels inside it are in the floorplan guide (Floorplan,
sections Core size and Rows).

Spare cells
-----------

The layout carries spare gates, so that a fix found after the masks are made
can be built by changing metal and vias only. A fix on this block is most
likely a small change of control or a constant: a raised version in the
identity word that the configuration unit returns as response data
(``ID_VALUE``), a changed compare in a ring's state machine, or one more
condition on a handshake. Synthesis has folded such constants into the logic
around them, so a fix needs gates of its own: inverters and buffers for
polarity and drive, NAND and NOR gates to gate a condition, AND-OR and OR-AND
gates to add a term to a sum or a product (a version bit ANDed with its
register select and ORed into a response data bit), a 2:1 multiplexer to
choose a new value, an XOR to flip or compare a bit, and a flop for a new
state bit. A constant 1 comes from an inverter on the tie net.

Modules
~~~~~~~

The spares come in modules of 13 cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - ``inv``
     - Polarity, the select of the multiplexer, a constant 1
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - ``buf``
     - Drive and delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``nand2``
     - Gating, AND and OR with inverted inputs
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``nor2``
     - Gating, OR and AND with inverted inputs
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - ``ao21``
     - A term ORed into a signal
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - ``oa21``
     - A condition ANDed into a sum (the kit's smallest OA21 outside the
       cells that ``DONT_USE_CELLS`` bars)
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - ``ao22``
     - 2:1 multiplexer
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - ``xor2``
     - Flip or compare
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - ``dff``
     - New state bit, without scan
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``tielo``
     - Ties every input of the module

The kit has no 2:1 multiplexer cell. An AO22 with one of the module's
inverters on the select serves as one. A module takes 1.371 um2, or 5.08 um
of row, laid out in two rows.

Every spare is named ``spare_<region>_m<n>_<kind>_<i>``, such as
``spare_slice2_m3_nand2_1``, and the module's tie net
``spare_<region>_m<n>_tie``, so a script finds them all with ``spare_*``.
Every input of a module, the flop's D included, is on the module's tie net,
and every output is open. The flop's clock pin is on ``clk``, and the tree
builder puts it on a leaf like any register. Every spare cell and tie net is
marked dont_touch, so that repair neither resizes nor removes them. The flops
are freed while the tree is built, because the tree builder cannot move the
clock pin of a dont_touch register. A fix must clear dont_touch on the cells
and tie nets that it changes.

Spare flops are not on a scan chain. The chains are stitched before the
spares are placed and take only scan flops. A spare flop holds a tied 0 and
drives nothing, so a chain would gain nothing from it, and it would break the
balanced lengths of 1,532 and 1,533 flops, so a fix that used it would also
have to cut it out of its chain with metal. A flop that a fix takes into use
is therefore not scanned.

Distance
~~~~~~~~

Every standard cell has a whole module within ``D`` = 40 um, measured
Manhattan from the cell's origin to the module's centre. A fix that puts a
spare into a path adds about ``2D`` of wire, from the driving cell to the
spare and back to the load, on M2 to M5, where the mean figures of
``flow/layer_rc.tcl`` are ``r`` = 24.6 ohm/um and ``c`` = 152.7 aF/um. Each
half is driven by an x1 gate. At SS the x1 spares (NAND2, NOR2, AO21, AO22,
XOR2) add 5.0 ps/fF rising and 3.5 ps/fF falling, 4.25 kohm on average
(``R``). Each half adds the driver's delay into the wire's capacitance and
the wire's own delay, so the two halves add:

``t(D) = 2 (R c D + r c D^2 / 2)``

=========  ==============================  ====================
``D``      Added delay, mean drive (ps)    Rising edges (ps)
=========  ==============================  ====================
20 um      27.4 (2.9%)                     32.2 (3.4%)
30 um      42.3 (4.4%)                     49.4 (5.2%)
40 um      57.9 (6.1%)                     67.4 (7.1%)
50 um      74.2 (7.8%)                     86.1 (9.0%)
=========  ==============================  ====================

The delay grows with ``D``, and the number of modules with ``1 / D^2``. At
40 um a spare at the very edge of its reach costs 6% of the 952 ps period,
and a spare at the mean distance of the cells it covers (about ``2D / 3``)
about 4%. 30 um would save 16 ps at the edge for about 1.8 times the modules.

Spread
~~~~~~

The spares are placed right after global placement, after the scan chains
are stitched (``flow/spare_cells.tcl``). Each region gets a first set of
modules from its share of the standard-cell area. The set is the free core
area (51,020 um2, the core less the macros) over the area that one module
reaches (``2D^2``, 3,200 um2), 16 modules, shared out by area with at least 2
in each region. The modules of a region are seeded by farthest point and
settled by k-means on the region's cells, and each is moved onto the nearest
of its cells that stands in a row segment at least a module long, because a
module put into a sliver between macros is scattered by legalization.

Modules are then added wherever a standard cell is still beyond 36 um of
one, the farthest cell first, each on the cell within its reach that reaches
most of the cells still uncovered, and given to the region that owns most of
those cells. Last, modules whose every cell has another module within reach
are dropped, fewest cells first, keeping 2 in each region. The 4 um between
36 and 40 um is left for legalization and repair, which move cells after the
spares are placed. Every step is deterministic.

Setup repair after placement adds buffers after the spares are placed, some
of them far out along port nets at the die's edge (a reset buffer 42.7 um
from the nearest module in run 31). Once the repair is done,
``flow/spare_topup.tcl`` builds a module for every standard cell that is
still beyond 36 um of one, the farthest cell first, in the region of the
nearest module. A cell that global placement left over a macro is judged at
the macro's nearest edge, where legalization will put it. The module goes on
the nearest two rows of free sites within 36 um of the cell, clear of macros,
fixed cells and blockages, because a module dropped onto a macro is scattered
by legalization. On the release 1.7 layout it added 3 modules, the first for a
cell 50.0 um from the nearest module (run 32).

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cell area at placement, run 21 (um2)
     - Share
     - First set
     - Modules
   * - ``front``
     - ``u_rx``, ``u_extract``, ``u_hash``, ``u_indirection``, ``u_dispatch``, ``u_reset_sync``
     - 4,059.5
     - 24.4%
     - 4
     - 13
   * - ``staging``
     - ``u_staging``
     - 1,453.5
     - 8.7%
     - 2
     - 6
   * - ``slice0`` to ``slice3``
     - ``g_slice[k].u_slice``
     - 1,855.0 to 1,887.6
     - 11.1% to 11.3%
     - 2 each
     - 8, 3, 4, 8
   * - ``issuer``
     - ``u_issuer``
     - 2,791.1
     - 16.8%
     - 3
     - 17
   * - ``config``
     - ``u_config``, ``u_events``
     - 850.7
     - 5.1%
     - 2
     - 2
   * - All
     -
     - 16,637.9 (and 1,227.9 outside the units)
     -
     - 19
     - 61

The modules that are added go where cells are few and far apart: into the
pin channels of the north and south rows, which are 84 um deep, and along the
strips between the macro rows and the die's edges. The write issuer holds the
most, because its cells spread thinly from the strip along the south edge
through the middle band to the north row. The configuration unit's response
data registers (``rsp_tdata`` and ``rsp_second``, where ``ID_VALUE`` is read)
stand in the middle band under slice 1. In the run 21 layout they lie 2 to
26 um from module ``slice1_m3`` and 37 to 50 um from the next, so a fix of
the version byte has one whole module beside it and a second at about ``D``.

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Release 1.7 (run 32)
   * - Modules, cells
     - 61, 793 (61 flops)
     - 67, 871 (67 flops)
   * - Cell area
     - 83.6 um2, 0.47% of the standard-cell area at placement
     - 91.8 um2, 0.48% of the routed standard-cell area (19,255.8 um2)
   * - Utilization of the core (366.12 x 244.08 um, 89,362.6 um2)
     - 0.094 percentage points
     - 0.103 percentage points
