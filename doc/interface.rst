Isopod-RSS interface
====================

Isopod-RSS takes received frames from the parser, steers each one to a receive
ring by its Toeplitz hash, and writes it into a host buffer posted on that ring.
This guide gives what you see at the ports and in the registers, in enough
detail to verify the block from it. Every timing figure is in cycles of ``clk``.
Sizes are given for the planned ``SLICES = 4``, which gives 512 rings.

Ports
-----

All inputs are registered at the port, and every output leaves from a register,
gated only by reset. The stream and AXI inputs pass through skid buffers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Direction
     - Width
     - Budget (ps of 952)
   * - Clock and reset
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is asynchronous
   * - Receive stream
     - ``rx_tdata``, ``rx_tkeep``, ``rx_tuser``, ``rx_tlast``, ``rx_tvalid``
     - in
     - 512, 64, 8, 1, 1
     - 380
   * -
     - ``rx_tready``
     - out
     - 1
     - 380
   * - AXI4 write address
     - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_awvalid``
     - out
     - 4, 64, 8, 3, 2, 1
     - 520
   * -
     - ``m_axi_awready``
     - in
     - 1
     - 520
   * - AXI4 write data
     - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_wvalid``
     - out
     - 512, 64, 1, 1
     - 520
   * -
     - ``m_axi_wready``
     - in
     - 1
     - 520
   * - AXI4 write response
     - ``m_axi_bid``, ``m_axi_bresp``, ``m_axi_bvalid``
     - in
     - 4, 2, 1
     - 520
   * -
     - ``m_axi_bready``
     - out
     - 1
     - 520
   * - AXI4 read address
     - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arvalid``
     - out
     - 4, 64, 8, 3, 2, 1
     - 520
   * -
     - ``m_axi_arready``
     - in
     - 1
     - 520
   * - AXI4 read data
     - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid``
     - in
     - 4, 512, 2, 1, 1
     - 520
   * -
     - ``m_axi_rready``
     - out
     - 1
     - 520
   * - Configuration requests
     - ``cfg_tdata``, ``cfg_tlast``, ``cfg_tvalid``
     - in
     - 64, 1, 1
     - 475
   * -
     - ``cfg_tready``
     - out
     - 1
     - 475
   * - Configuration responses
     - ``rsp_tdata``, ``rsp_tlast``, ``rsp_tvalid``
     - out
     - 64, 1, 1
     - 475
   * -
     - ``rsp_tready``
     - in
     - 1
     - 475
   * - Events
     - ``evt_data``, ``evt_valid``
     - out
     - 16, 1
     - 475
   * -
     - ``evt_ready``
     - in
     - 1
     - 475
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 16
     - 40% of the shift period
   * -
     - ``scan_out``
     - out
     - 16
     - 40% of the shift period

Every stream and AXI channel follows the AXI rule that a transfer takes place
at a rising edge where both valid and ready are high. The block never lowers a
valid, or changes the payload under it, before the transfer.

Receive stream
--------------

The parser delivers one frame as a packet of 512-bit beats, ``rx_tlast`` on the
last. Byte ``n`` of a beat is ``rx_tdata[8n+7:8n]``, and byte 0 of the first beat
is the first byte of the Ethernet header. Every beat but the last has all 64
keep bits set. The last beat keeps bytes 0 to ``m - 1``, contiguous from byte 0;
the block takes its byte count from the highest set keep bit. ``rx_tuser`` is
read on the first beat only.

.. list-table::
   :header-rows: 1

   * - ``rx_tuser`` bits
     - Meaning
   * - 2:0
     - Function number, 0 to 7
   * - 3
     - One VLAN tag follows the source MAC address
   * - 5:4
     - Network layer: 1 IPv4, 2 IPv6, 0 or 3 other
   * - 7:6
     - Transport layer: 1 TCP, 2 UDP, 0 or 3 other

The network header starts at byte 14, or 18 with a VLAN tag. For IPv4 the
source and destination addresses are bytes 12 to 19 of that header and the
transport header starts at four times its IHL field (low nibble of byte 0). For
IPv6 they are bytes 8 to 39 and the transport header starts at byte 40. The
source and destination ports are the first four bytes of the transport header.

The hash input is taken from the first beat alone, in network byte order:

.. list-table::
   :header-rows: 1

   * - Frame
     - Hash input
   * - IPv4 with TCP or UDP, IHL of 5 or more, ports within bytes 0 to 63
     - Source address, destination address, source port, destination port (96 bits)
   * - IPv4 otherwise
     - Source address, destination address (64 bits)
   * - IPv6 with TCP or UDP
     - Source address, destination address, source port, destination port (288 bits)
   * - IPv6 otherwise
     - Source address, destination address (256 bits)
   * - Other network layer
     - None: the hash is 0

Hash and ring choice
--------------------

The hash is the 32-bit Toeplitz hash of the input with the 40-byte key. Input
bit ``i`` counts from bit 7 of the first input byte. For every input bit ``i``
that is set, the result is XORed with key bits ``i`` to ``i + 31``, where key bit
0 is bit 7 of key byte 0. The published RSS verification figures hold, for
example ``0x51ccc178`` for IPv4 TCP from 66.9.149.187 port 2794 to 161.142.100.80
port 1766 with the usual 40-byte key. Until the first key write after reset the
hash is 0.

The indirection table has 1,024 entries of 16 bits, 128 for each function. A
frame of function ``f`` and hash ``h`` uses entry ``128 f + h[6:0]``, and the
entry is its ring number. Ring numbers 0 to ``128 SLICES - 1`` exist. An entry
that has not been written since reset reads as ``0xffff``, so its frames are
dropped.

Frames and buffers
------------------

A frame goes to its ring if the ring is enabled and has a posted descriptor;
otherwise it is dropped and counted (see the counters). A frame to a ring whose
next descriptor is posted but still being fetched waits for the fetch, and the
frames behind it wait too.

The frame is written to the buffer address of the ring's next descriptor, one
single-beat burst per 64 bytes: ``awaddr`` is the buffer address plus 64 times
the beat number, ``awlen`` 0, ``awsize`` 6 (64 bytes), ``awburst`` 1 (INCR),
``awid`` 0. The W beat carries the frame's beat unchanged, ``wlast`` 1, and
``wstrb`` all ones, or on the frame's last beat the keep bits of that beat. Beats
of one frame leave in order, and frames leave in the order they arrived,
whatever their ring or slice.

If the frame is longer than the ring's buffer size, only the first buffer-size
bytes are written, and the completion reports that length with the truncated
flag. A dropped frame, and the cut-off part of a truncated one, writes nothing.

Descriptors and completions
---------------------------

Each ring is an array of 16-byte descriptors in host memory, base 64-byte
aligned, of 16 to 32,768 entries (a power of two). Descriptor ``i`` lies at
``base + 16 (i mod size)``.

.. list-table::
   :header-rows: 1

   * - Descriptor bytes
     - Field
   * - 7:0
     - Buffer address, 64-byte aligned (bits 5:0 are ignored)
   * - 15:8
     - Not read

The block reads descriptors one aligned 64-byte line at a time (``arlen`` 0,
``arsize`` 6, ``arburst`` 1, ``arid`` the slice number, ``araddr`` the line's
address), and keeps at most four descriptors of each ring. A ring has at most
one read in flight. Only descriptors that the host has posted by the tail
doorbell are kept from the returned line. A ring sustains one frame every four
cycles when a descriptor read returns within 6 cycles of leaving ``m_axi_ar``.

When a frame has been written, its completion replaces its descriptor in host
memory. The completion is 16 bytes:

.. list-table::
   :header-rows: 1

   * - Completion bits
     - Field
   * - 31:0
     - Hash of the frame
   * - 47:32
     - Bytes written (the frame's length, or the buffer size if truncated)
   * - 48
     - Truncated
   * - 49
     - Write error: a write of this writeback's ring was answered with an error
   * - 55:50
     - 0
   * - 63:56
     - ``rx_tuser`` of the frame
   * - 126:64
     - 0
   * - 127
     - Done, always 1

Completions are written back one 64-byte line at a time: the line that holds
descriptors ``4j`` to ``4j + 3``, at ``base + 64 (j mod size/4)``, with ``wstrb``
set only for the 16-byte slots that completed since that line's previous
writeback. A line is written back when its slot 3 completes, and a partial line
when the ring's timeout expires while completions wait. Slots that have not
completed are never written, so a descriptor that the host has posted again is
never overwritten before it is used.

A writeback is sent only after every data write of the frames in it has its
write response. Its W beat is never presented on ``m_axi_w`` before its address
is presented on ``m_axi_aw``, while the W beat of a frame's data write can be
presented first. When the writeback's own response returns, the block sends one
event for it.

A writeback waits for the responses of every write whose address was presented
before its line completed, and follows the last of them at once. When that
response is an OKAY of a data write, ``m_axi_awvalid`` rises for the writeback
2 cycles after the edge that takes the response, so that the address can be
taken at the third edge after it. This holds provided that the line has
completed by that edge, ``m_axi_awready`` and ``m_axi_wready`` are high at that
edge and the one before it and stay high, no data write is presented from that
edge until the writeback, fewer than 8 writebacks and 60 writes are without a
response, and no writeback ahead of it waits for the same response. Writebacks
whose last responses are taken at successive edges therefore rise at successive
edges. At a block with no other frame in flight, a line completes within 16
cycles after ``m_axi_awvalid`` rises for the last data write of the frame that
completes it.

Timeout
-------

The ``TIMEOUT`` register holds a period ``T`` in cycles. A ring whose open line
holds completions that are not written back is written back between ``T`` and
``2T + 200`` cycles after the first of those completions, unless slot 3
completes first. A ``TIMEOUT`` of 0 turns the timeout off. The reset value is
4,096.

A ``TIMEOUT`` write applies at once. A line that waits is written back within
``2T + 200`` cycles of the write with the new ``T``, and not before the smaller
of the two periods after its first completion. With 0 it waits for slot 3.

Events
------

One event leaves on ``evt_`` for each writeback, after its write response, and
one for each error. Writeback and write error events leave in the order of
their write responses, a response's kind 2 event before its writeback event,
and each slice's read error events in the order of its reads. Between these,
the order is free.

.. list-table::
   :header-rows: 1

   * - ``evt_data`` bits
     - Field
   * - 8:0
     - Ring number
   * - 11:9
     - Completions in the writeback, 1 to 4 (0 for an error event)
   * - 15:12
     - Kind: 0 writeback, 1 descriptor read error, 2 data write error

Errors
------

A descriptor read answered with ``rresp`` other than OKAY (0) is discarded, the
ring stops, and an event of kind 1 is sent.

A write answered with ``bresp`` other than OKAY is a write error of the ring
that the write belongs to, whether it carries frame data or a writeback. Every
write error sends one event of kind 2 and counts in ``WRITE_ERRORS``. An
error takes effect within 2 cycles after the edge that accepts its response,
also while ``evt_ready`` is low and its event waits. Frames, reads and
writebacks that go out before then are handled as in the ring's earlier
state, except that a writeback whose W beat is presented on ``m_axi_w``
after the response can carry the write error bit although its address left
earlier. Every writeback of the ring that leaves after that (its
``m_axi_awvalid`` rises 2 or more cycles after the response), until the ring
is enabled again, carries the write error bit in all its completions, and so
does the writeback of the frame whose write failed. What happens to the ring
depends on its state when the response arrives:

.. list-table::
   :header-rows: 1

   * - State
     - Outcome of a write error
   * - Enabled
     - The ring becomes Stopped.
   * - Draining
     - The ring stays Draining, and the disable in progress goes on. Frames
       that had started finish and the open line is written back. The kind 2
       event leaves on ``evt_`` before the disable's response, like every other
       event of the ring. Once the drain is done the ring becomes Disabled and
       the response is sent with status 0, as for any disable.
   * - Stopped
     - The ring stays Stopped.
   * - Disabled
     - Cannot arise. No write of a ring follows its disable's response, and no
       response arrives after a reset.

A stopped ring drops its frames, reads no descriptors and sends writebacks only
for frames that had started. A frame of the ring whose first beat is accepted
after the response is dropped, and one accepted earlier is written only if it
started in its slice before the error took effect. A descriptor read that the
slice had launched by then is still sent, and is accepted on ``m_axi_ar`` up to
6 cycles after the response while ``m_axi_arready`` is high and no other slice
reads. A descriptor read error stops the ring in the same way but sets no write
error bit. Only a disable, then an enable, starts a stopped ring again.
Responses with IDs that were not used are not expected.

Configuration packets
---------------------

Requests arrive on ``cfg_`` as packets of 64-bit beats, ``cfg_tlast`` on the
last. Every request gets exactly one response packet on ``rsp_``. The block
takes one request at a time and accepts the next request's first beat only
after the previous response has left. Byte ``n`` of a beat is bits ``8n+7:8n``.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 3:0
     - Opcode
   * - 7:4
     - 0
   * - 15:8
     - Tag, returned in the response
   * - 31:16
     - Index: register address, table word or ring number
   * - 63:32
     - Immediate data

.. list-table::
   :header-rows: 1

   * - Opcode
     - Request
     - Beats
     - Action
   * - 1
     - Register read
     - 1
     - Returns the register at the index
   * - 2
     - Register write
     - 1
     - Writes the immediate data to the register at the index
   * - 3
     - Key write
     - 6
     - Beats 1 to 5 carry key bytes 0 to 39, byte 0 in bits 7:0 of beat 1
   * - 4
     - Table write
     - 2
     - Beat 1 carries entries ``4 index`` to ``4 index + 3``, the first in bits 15:0; index 0 to 255
   * - 5
     - Ring configuration
     - 3
     - Beat 1 is the ring's base address; beat 2 holds the size as log2 in bits 3:0 (4 to 15) and the buffer size in 64-byte units in bits 25:16 (1 to 1,023)
   * - 6
     - Ring enable
     - 1
     - Clears the ring's pointers and starts it
   * - 7
     - Ring disable
     - 1
     - Stops taking frames and answers once the ring is quiet
   * - 8
     - Tail doorbell
     - 1
     - Immediate bits 15:0 are the new tail count

The response is one beat, or two for a register read that succeeds:

.. list-table::
   :header-rows: 1

   * - Response bits
     - Field
   * - 3:0
     - Opcode of the request
   * - 7:4
     - Status: 0 done, 1 bad request, 2 bad index, 3 refused in the ring's state
   * - 15:8
     - Tag of the request
   * - 31:16
     - Index of the request
   * - 63:32
     - 0

A register read that succeeds adds a second beat with the register's 64 bits.
A request with an unknown opcode, too few or too many beats, or a ring size or
buffer size outside its range gets status 1 and changes nothing; the block
consumes its beats up to ``cfg_tlast``. An index out of range gets status 2.
Request bits that a table gives as 0 or does not name are ignored, and
register bits that no table names read as 0.

Rings
-----

Every ring is in one of four states. Reset puts every ring in Disabled.

.. list-table::
   :header-rows: 1

   * - State
     - Frames
     - Descriptor reads, writebacks, events
     - Requests accepted
   * - Disabled
     - Dropped
     - None
     - Configuration, enable, disable (done at once, but an enable first waits for the frames queued ahead of it)
   * - Enabled
     - Written
     - Yes
     - Doorbell, disable
   * - Draining
     - Dropped
     - Only to finish frames that had started
     - None (a disable is in progress)
   * - Stopped
     - Dropped
     - Only to finish frames that had started
     - Disable

A request that the ring's state does not accept gets status 3 and changes
nothing. A configuration write is therefore refused while the ring is enabled.

The host posts descriptors by writing the ring's tail count with a doorbell.
Pointers are 16-bit counts of descriptors that wrap at 65,536, and the
descriptor of count ``c`` is ``c mod size``. Enable sets every pointer to 0. The
host posts a descriptor into a slot only after the slot's completion has been
written back, so it keeps ``tail - writeback`` within the ring size. A doorbell
never moves the tail back. Beyond that, the ring's contents and the block's
writes are undefined: the block can take a completion for a buffer address.

A disable takes the ring to Draining, and takes effect, within 60 cycles after
its request's last beat is accepted, and within 5 when its slice is otherwise
idle. A descriptor read started before then still goes out, and the drain
waits for it. Frames that started on the ring finish their writes and
completions, the read in flight (if any) returns and is discarded, and the
open line is written back. Once that writeback has its
response and every event of the ring has been accepted on ``evt_``, the ring
becomes Disabled and the response is sent. No event, read or write of the ring
follows the response. A write error during the drain leaves the ring Draining
(see Errors), so the disable ends in the same way. Because requests are taken
one at a time, a ``RING_STATE`` read sent during the drain is answered after the
disable's response and reads Disabled.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - read
     - ``0x0000_0000_0154_1550`` at 4 slices
     - Bits 15:0 0x1550, bits 19:16 ``SLICES``, bits 27:20 version (see
       below)
   * - 0x0001
     - ``TIMEOUT``
     - read, write
     - 4,096
     - Bits 15:0 timeout period ``T`` in cycles
   * - 0x0010
     - ``FRAMES``
     - read
     - 0
     - Frames received, each counted when its first beat enters the staging
       buffer. While the block is full, up to two accepted first beats wait in
       the receive registers. 32 bits, wrapping
   * - 0x0011
     - ``DROP_NO_RING``
     - read
     - 0
     - Frames whose ring number is ``128 SLICES`` or more
   * - 0x0012
     - ``DROP_DISABLED``
     - read
     - 0
     - Frames to a ring that is not Enabled
   * - 0x0013
     - ``DROP_EMPTY``
     - read
     - 0
     - Frames to an Enabled ring with no posted descriptor
   * - 0x0014
     - ``TRUNCATED``
     - read
     - 0
     - Frames cut to their buffer size
   * - 0x0015
     - ``READ_ERRORS``
     - read
     - 0
     - Descriptor reads answered with an error
   * - 0x0016
     - ``WRITE_ERRORS``
     - read
     - 0
     - Writes answered with an error
   * - 0x1000 + ring
     - ``RING_POINTERS``
     - read
     - undefined until enable
     - Bits 15:0 head, 31:16 fetch, 47:32 tail, 63:48 writeback
   * - 0x2000 + ring
     - ``RING_STATE``
     - read
     - 0
     - Bits 1:0 state (0 Disabled, 1 Enabled, 2 Draining, 3 Stopped), bits 4:2 completions waiting, bit 5 read in flight


The version field of ``ID`` names the layout revision:

=======  ===========================  ========================================================
Version  ``ID`` at 4 slices           Revisions
=======  ===========================  ========================================================
0x10     ``0x0000_0000_0104_1550``    Releases 1.0, 1.1, 1.1.1, 1.2, 1.3 and 1.4
0x11     ``0x0000_0000_0114_1550``    Release 1.3.1, the metal revision of release 1.3,
                                      built from commit 18a74d2 (run 22)
0x12     ``0x0000_0000_0124_1550``    Release 1.4.1, the metal revision of release 1.4,
                                      built from commit 4fe0f62 (run 28)
0x13     ``0x0000_0000_0134_1550``    Release 1.5, a new layout with the repairs of the ring
                                      slices and the write issuer
0x14     ``0x0000_0000_0144_1550``    Release 1.6, a new layout in which an enable also waits
                                      for frames ahead of dispatch, and a line keeps the
                                      write error bit after several close errors
0x15     ``0x0000_0000_0154_1550``    Release 1.7, a new layout in which a writeback that
                                      waits in the write data register takes the write
                                      error bit of a later error
=======  ===========================  ========================================================

Counters are 32 bits wide and wrap. A register write to a read-only address
gets status 2. A read returns the register as it stood at an edge between the
request's acceptance and its response. An event counts once the block has
handled it, which can be later than its cause at the ports (a dropped frame
when its slice decides it). Head is the next descriptor to use, fetch the next to read,
tail the host's, and writeback the next completion to write back.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Key or table write against frames in flight
     - A frame whose first beat is accepted after the response leaves uses the new key and table. A frame accepted earlier uses either the whole old key or the whole new one, and either the old or the new table word; the order is free
   * - Ring configuration against traffic on that ring
     - Refused with status 3 unless the ring is Disabled, so no frame, read or writeback of the ring is in flight
   * - Doorbell against a descriptor read of the same ring
     - Both take effect; descriptors posted by the doorbell are read by a later read if the line in flight was read before it
   * - Two frames to one ring, four cycles apart
     - They take consecutive descriptors in arrival order
   * - Writeback against a frame completing into the same line
     - Each completion goes into exactly one writeback; a completion that arrives while a writeback of its line is being read out goes into the next one
   * - Disable against frames to the ring
     - A frame that starts in the slice after the disable request is accepted is dropped as disabled, and so is a frame waiting there for its descriptor; a frame that started before completes. A frame whose first beat is accepted on ``rx_`` before the last beat of the ring's next enable on ``cfg_``, or up to 2 cycles after it, is dropped as disabled too, whether it was queued at the disable or arrived after it, and is never written under that enable. The enable is answered only after every such frame has started in its slice, so its response waits while such a frame waits in the receive registers for room in the staging buffer or is held behind a descriptor read. At a busy block the slice can take the enable later, and frames accepted up to then are dropped the same way. A frame accepted later is dropped as disabled or as empty, or written if it starts after a doorbell that follows the enable
   * - Doorbell against a write error of the ring
     - Done with status 0 if its slice checks it before the error takes effect, otherwise refused with status 3
   * - Enable of a ring that is not Disabled
     - Refused with status 3
   * - Two requests at once
     - Not possible: requests are taken one at a time

Reset
-----

``rst_n`` is asynchronous and active low. It must be held low for at least 4
cycles of ``clk``. While it is low, every ``tready``, ``valid`` and ``ready``
output is low, from the moment it falls, so no transfer completes at any edge
while ``rst_n`` is low. The block leaves reset through a two-stage synchronizer.
Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1, the
ready outputs can rise after edge 2, and the first transfer on any port can
complete at edge 3.

Reset returns every ring to Disabled, clears the counters, sets ``TIMEOUT`` to
4,096, marks the key and every table word unwritten, and empties every queue.
Descriptor and completion contents, ring configuration and the staging buffer
are left as they are, but are not used until written again. After reset,
configure a ring before you enable it. The block does not check this.

The block has one clock domain and one reset. Because the controller asserts
``rst_n`` together with the resets of the parser, the DMA engine and the
configuration agent, no transfer on either side of a port outlives it. A reset
of the block alone, with its partners running, abandons writes and reads in
flight: responses to them must not arrive after the reset, and a partner that
had started a packet must start a new one.

Scan
----

``scan_mode`` high bypasses the reset synchronizer, so ``rst_n`` reaches the
reset logic directly. With ``scan_en`` high, the 16 chains shift from
``scan_in[i]`` to ``scan_out[i]``; the clock gates are open. In functional use
``scan_en`` and ``scan_mode`` are 0.
