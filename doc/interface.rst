Norfork-RPT interface
=====================

This is what ``norfork_rpt`` shows at its ports and registers. A testbench
that drives the ports as stated here and checks what is stated here verifies
the block. The function behind it (formats, arithmetic, the fit) is in the
specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``bus_in_valid``
     - 1
     - in
     - north
     - clk
     - beat present
   * - ``bus_in_data``
     - 256
     - in
     - north
     - clk
     - eight pixels, pixel k in bits 32k+31:32k: disparity (15:0, unsigned,
       4 fractional bits), confidence (23:16), luma (31:24)
   * - ``bus_in_pair``
     - 2
     - in
     - north
     - clk
     - pair that owns the beat
   * - ``bus_in_row``
     - 11
     - in
     - north
     - clk
     - image row
   * - ``bus_in_frame``
     - 8
     - in
     - north
     - clk
     - frame number
   * - ``bus_in_sol``
     - 1
     - in
     - north
     - clk
     - first beat of a row of this pair
   * - ``bus_in_eof``
     - 1
     - in
     - north
     - clk
     - last beat of a frame of this pair
   * - ``bus_out_valid``, ``bus_out_data``, ``bus_out_pair``,
       ``bus_out_row``, ``bus_out_frame``, ``bus_out_sol``, ``bus_out_eof``
     - 280
     - out
     - south
     - clk
     - the bus inputs, each delayed by exactly three cycles
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data``
     - 1, 1, 8
     - in
     - north
     - ring_clk
     - register ring from the instance above
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data``
     - 1, 1, 8
     - out
     - south
     - ring_clk
     - register ring to the instance below
   * - ``prof_valid``, ``prof_last``, ``prof_data``
     - 1, 1, 32
     - out
     - east
     - clk
     - profile packet
   * - ``prof_ready``
     - 1
     - in
     - east
     - clk
     - the sink takes the word
   * - ``clk``, ``ring_clk``
     - 1, 1
     - in
     - west
     -
     - compute clock (1.188 GHz), ring clock (200 MHz), asynchronous
   * - ``rst_n``, ``ring_rst_n``
     - 1, 1
     - in
     - west
     -
     - asynchronous active-low resets, one a domain
   * - ``scan_en``, ``scan_in``
     - 1, 16
     - in
     - west
     -
     - scan enable and chain inputs
   * - ``scan_out``
     - 16
     - out
     - west
     -
     - chain outputs

Bus and ring pins on the north and south edges lie at identical offsets and
on identical layers, so that ``bus_out_*`` of one instance lands on
``bus_in_*`` of the next.

Pixel bus
---------

The bus is valid-only and has no back-pressure. Every bus input sampled at
rising ``clk`` edge n appears on the matching output after edge n+2. The
internal clk reset is asserted from the second rising ``clk`` edge after
``rst_n`` falls to the sixth after it rises. ``bus_out_valid`` is 0 from the
third rising ``clk`` edge after ``rst_n`` falls until beats sampled after the
internal reset reach the output, so a beat already in the output row may
still leave in the first cycle of the reset. While ``bus_out_valid`` is 0 the
other outputs carry undefined values. Each pair owns every fourth beat, and
the block expects its own beats at least four cycles apart. An own beat
closer than that to the previous own beat is dropped by the tap and still
forwarded. A drop during a collection is recorded in that frame's status
word.

Profile stream
--------------

A word moves when ``prof_valid`` and ``prof_ready`` are both 1 at a rising
``clk`` edge. ``prof_valid`` stays 1, with the word unchanged, until the word
moves. Every packet has exactly 21 words, and ``prof_last`` is 1 on word 20
alone.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - start code 0xC5
   * - 0
     - 23:16
     - frame number of the fitted frame (``bus_in_frame`` of its own beats)
   * - 0
     - 15:13
     - passes run, 1 to 4
   * - 0
     - 12
     - 1 when the fit stopped on the convergence threshold
   * - 0
     - 11
     - 1 when the new state was rejected and the prior kept
   * - 0
     - 10
     - 1 on the first profile after a clk reset
   * - 0
     - 9:8
     - ``PAIR_ID``
   * - 0
     - 7:0
     - profiles dropped at the emitter since the previous packet sent
       (saturating at 255)
   * - 1 to 19
     - 31:0
     - coefficient c_0 to c_18 of the kept state, binary32, in mm
   * - 20
     - 13:0
     - samples stored in the banks this frame (0 to 8,192)
   * - 20
     - 14
     - 1 when the tap dropped an own beat during this frame's collection
   * - 20
     - 15
     - 0
   * - 20
     - 31:16
     - candidates dropped at full banks this frame (saturating at 65,535)

A profile that is ready while the emitter still holds an unsent or partly
sent packet is dropped and counted. The packet in the buffer is sent whole.
A clk reset in mid-packet ends the packet: ``prof_valid`` falls with the
internal reset, and the words not yet sent are lost, so that a sink discards
a packet without ``prof_last`` when the next word 0 with its start code
arrives.

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of exactly seven bytes, one byte a ``ring_clk``
cycle, with ``ring_in_valid`` 1 on every byte and ``ring_in_last`` 1 on byte 6
only. A packet has no gaps in valid.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - command
   * - 2
     - register address
   * - 3 to 6
     - data bits 7:0, 15:8, 23:16, 31:24

Each node forwards every byte one cycle later on ``ring_out_*`` (the output
in cycle t+1 is the input of cycle t, changed as below). A hop count of 0
addresses this node, which then forwards the packet with hop count 0xFF and
its response. A hop count of 0xFF passes unchanged. Any other hop count is
forwarded decremented by 1.

.. list-table::
   :header-rows: 1

   * - Command
     - Request
     - The addressed node's response
   * - 0x01
     - write the data to the register
     - command 0x81
   * - 0x02
     - read the register
     - command 0x82 and the register's value in bytes 3 to 6
   * - 0x03
     - commit the configuration shadows
     - command 0x83 when taken, 0xC3 when refused
   * - 0x04
     - commit the ego-motion shadow
     - command 0x84 when taken, 0xC4 when refused
   * - other
     - none
     - the command with bit 7 set, and no action

The response is formed on the fly, so the response flags in the command byte
are set before the node has seen the whole packet. A request takes effect at
its last byte, and only when it was a whole packet: seven bytes in one
unbroken run of valid, with ``ring_in_last`` on byte 6 and on no earlier byte.
A write of a read-only or unmapped address is acknowledged and does
nothing. A read of an unmapped address returns 0.

Discarding
~~~~~~~~~~

A node that leaves its ring reset while ``ring_in_valid`` is 1 is in the middle
of a packet: it forwards none of it and executes nothing, until the first
cycle with ``ring_in_valid`` 0. When ``ring_in_valid`` falls before
``ring_in_last``, the packet is not executed, and the part already forwarded
reaches the next node, which does not execute it either. Because packets have
no gaps, the next valid byte after a cycle of valid 0 always starts a packet.
``ring_out_valid`` is 0 from the third rising ``ring_clk`` edge after
``ring_rst_n`` falls until bytes that arrive after the internal ring reset
are forwarded, so a byte already in the output row may still leave in the
first cycle of the reset. A packet sent to or through an instance in ring
reset is lost.

Register map
~~~~~~~~~~~~

The configuration registers are shadows in the ``ring_clk`` domain. The block
works from an active copy in the ``clk`` domain, which is loaded from a
committed set (see below). Unused bits read 0. Each register is 32 bits.
The table is generated from ``doc/registers.toml``, which also gives the
register map handed to SoC integration.

.. include:: registers.inc

Bits 0 and 4 come from the clk domain through synchronizers, so they lag it
by up to three ``ring_clk`` cycles.

Commit and load
~~~~~~~~~~~~~~~

Command 0x03 copies the configuration shadows 0x04 to 0x17 into the
committed set and starts a request to the clk domain. It is refused while
``STATUS`` bit 0 or bit 1 is 1, that is while the clk domain is in reset or
a commit or the reload is still pending. The committed set does not change
until the clk domain has acknowledged it, so shadow writes after a commit
never reach a load in progress.

The clk domain loads a pending committed set into the active configuration
while the intake is in ``INIT`` or ``ARMED``, that is at a frame boundary,
and never during a collection or a fit. A load and the first own beat of a
new frame in the same cycle: the beat starts the collection with the old
configuration, and the load waits for the next frame boundary. After a clk
reset the clk domain asks the ring domain to send its committed set again,
and stays in ``INIT`` until one has loaded. If the ring domain holds none
(after a ring reset or at power-up), the clk domain waits for the next
commit, unless a ring reset meets the reload (see Requests that meet). A
commit taken in ``INIT`` after the reload has loaded is loaded when the
intake arms, and does not initialize the state again.

Command 0x04 copies ``EGO_DIST`` into the committed ego set and starts its own
request. It is refused while ``STATUS`` bit 0 or bit 2 is 1. The clk domain
takes it at once into the next-ego register. The intake latches the
next-ego register when it closes, so the value binds to that frame's
prediction. Without a new commit the last value is used again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration commit during a collection or a fit
     - taken; loaded at the next frame boundary, so the frame in progress
       finishes with the old configuration
   * - configuration commit while a commit is pending
     - refused (command 0xC3), the pending set is unchanged
   * - commit during a clk reset
     - refused (command 0xC3 or 0xC4)
   * - ring reset while a configuration or ego request is on its way to the
       clk domain
     - the request may still be taken when ``ring_rst_n`` falls less than
       four ``ring_clk`` cycles before the clk domain takes it (for the
       reload, before the internal clk reset releases), and the active
       configuration then stays as after a ring reset alone
   * - clk reset while an ego commit is pending
     - the value is taken after the reset, or cleared by it
   * - shadow write after a commit that is pending
     - lands in the shadow only, the pending set is unchanged
   * - ring write to an instance in ring reset
     - lost, not forwarded
   * - ring write to an instance whose clk domain is in reset
     - lands in the shadow, as usual
   * - a profile that finds the emitter buffer busy
     - dropped and counted in the next header
   * - a kept candidate for a full bank
     - dropped and counted in the status word
   * - own beats closer than four cycles
     - the later beat is dropped by the tap, and flagged in the status word
       when it falls in a collection
   * - own beat of a new frame number during a collection
     - the collection restarts with that beat, no profile for the lost frame
   * - load and first own beat of a frame in one cycle
     - the beat goes first, the load waits for the next frame boundary
   * - ego commit and intake close in one cycle
     - the close latches the value held before the commit

First cycle after a reset
-------------------------

After the internal clk reset releases, the intake is in ``INIT`` and takes no
beat until a configuration is loaded and the state is written, and a bus
beat in that first cycle is forwarded with its three cycles of latency but
not tapped. The first profile after a clk reset has bit 10 of its header set.
After the internal ring reset releases, a packet whose first byte arrives in
the first cycle is taken and forwarded normally, and one already under way
is discarded as stated above.
