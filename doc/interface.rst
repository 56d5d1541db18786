Caura-MSTX interface
====================

This document gives everything that can be seen at the ports of ``mstx``: the signals, the transfer
rules, the registers and the outcome wherever two requests meet on one address or resource. The
function behind it is in the specification (``plan.rst``).

Byte order is network order throughout. The first byte of a beat or word is in its most significant bits:
``qm_data[63:56]``, ``key_data[31:24]``, ``macN_x_data[15:8]`` and ``ahb_hwdata[31:24]``.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 7.5 ns
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fab_clk``
     - in
     - 1
     - fabric clock, 10 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - AHB system reset, active low, released synchronously to ``fab_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test (core reset taken straight from the pin); 0 in functional operation
   * - ``scan_in_0`` to ``scan_in_8``
     - in
     - 1
     - scan chain inputs; chains 0 to 7 are on ``core_clk``, chain 8 on ``fab_clk``
   * - ``scan_out_0`` to ``scan_out_8``
     - out
     - 1
     - scan chain outputs

.. list-table:: Queue manager (``core_clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``qm_valid``
     - in
     - 1
     - a beat is offered
   * - ``qm_ready``
     - out
     - 10
     - bit 2*port+express: the stream can take a beat
   * - ``qm_data``
     - in
     - 64
     - frame bytes, first byte in [63:56]
   * - ``qm_sof``
     - in
     - 1
     - first beat of a frame
   * - ``qm_eof``
     - in
     - 1
     - last beat of a frame
   * - ``qm_bytes``
     - in
     - 3
     - valid bytes of the last beat, 0 meaning 8; ignored on other beats
   * - ``qm_port``
     - in
     - 3
     - port 0 to 4; valid on every beat
   * - ``qm_express``
     - in
     - 1
     - 1 express, 0 preemptable; valid on every beat
   * - ``qm_sa``
     - in
     - 4
     - SA index, valid with ``qm_sof``
   * - ``qm_len``
     - in
     - 11
     - frame length in bytes (60 to 1,518), valid with ``qm_sof``

.. list-table:: Key store (``core_clk``, pins on the notch edges)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``key_valid``
     - in
     - 1
     - a key word is offered
   * - ``key_ready``
     - out
     - 1
     - the word is taken when both are high
   * - ``key_data``
     - in
     - 32
     - key word; a key is four words, most significant first
   * - ``key_sa``
     - in
     - 4
     - SA to install; held for all four words of a key
   * - ``key_last``
     - in
     - 1
     - high on the fourth word

.. list-table:: MAC channels (``core_clk``), N = 0 to 4, x = ``e`` (express) or ``p`` (preemptable)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``macN_x_valid``
     - out
     - 1
     - a beat is offered
   * - ``macN_x_ready``
     - in
     - 1
     - the MAC merge sublayer takes the beat when both are high
   * - ``macN_x_data``
     - out
     - 16
     - frame bytes, first byte in [15:8]
   * - ``macN_x_last``
     - out
     - 1
     - last beat of a frame
   * - ``macN_x_keep``
     - out
     - 1
     - 1: both bytes valid; 0 (only with ``last``): only [15:8] valid

.. list-table:: AHB-Lite slave (``fab_clk``) and interrupt
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 1, 12, 2, 1, 3, 3, 4
     - address phase; ``ahb_hburst`` and ``ahb_hprot`` are not used
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the bus's ready, which ends the previous transfer
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - slave response, from flops
   * - ``irq``
     - out
     - 1
     - interrupt, level, high while any enabled IRQ_STATUS bit is set

Queue manager
-------------

A beat moves in a cycle in which ``qm_valid`` and ``qm_ready[2*qm_port+qm_express]`` are both high. An
offered beat that has not moved may be withdrawn or replaced by a beat of another stream. The queue manager
may switch streams at any beat boundary, so up to ten frames can be in transfer at once, one on each
stream.

A frame is 60 to 1,518 bytes, DA to the end of the payload without FCS, in ceil(len/8) beats. ``qm_len``
must equal the number of bytes sent. The engine frames each stream by ``qm_len``: ``qm_sof``, ``qm_eof``
and ``qm_bytes`` must agree with it, and the engine does not read them. A stream takes the first beat of a frame only after its previous
frame has been encrypted and written out to its FIFO, so a stream may hold its ready bit low between frames
for a few tens of cycles.

Progress rule: the queue manager must not wait on a stream whose ready bit is low while another stream
that it has data for is ready. It offers each frame whole, once it holds all of it.

A frame whose SA is not valid when its first beat is decoded is taken, dropped, counted in DISCARDS of its
port, and raises the discard interrupt.

Key store
---------

A word moves in a cycle in which ``key_valid`` and ``key_ready`` are both high. ``key_valid`` and
``key_sa`` stay as they are until the word moves. ``key_ready`` is high only while the key expansion unit
can take a key for the SA on ``key_sa`` and that SA has no frame in the engine. It falls while frames of
that SA are admitted or in flight, and it rises two cycles after the last of them is finished and
``key_sa`` is stable.

The SA is marked invalid two cycles before the first word of its key can move, once the SA has no frame in
the engine. Every first beat for the SA that moves from three cycles before that word on is discarded. The
SA becomes valid again, with next PN 1, once all eleven round keys and H are written, about 150 cycles
after the fourth word when traffic is light. A key whose ``key_last`` is not on its fourth word is dropped
and the SA stays invalid. A key ends at the word with ``key_last``, so every word up to the next
``key_last`` is dropped with it.

Rule of the integration: every installation must use a fresh key, never one used before, also after a
core reset. The engine restarts the PN at 1 at each installation and keeps no PN across a core reset.

MAC channels
------------

Each channel carries the frames of its stream in the order they were taken from the queue manager, each
the input frame plus 32 bytes, as the specification's output frame table gives. The MAC merge sublayer
chooses between a port's two channels. The port's next preemptable frame is not started while its express
frame is being encrypted, so an express channel that is not read holds it back; in revision B an express
frame also waits until 64 bytes of the port's current preemptable fragment have been read.

``valid``, ``data``, ``last`` and ``keep`` come from flops and hold while ``valid`` is high and ``ready``
is low. A frame's first beat appears only once the engine's cipher lane has started that frame, so a header
never stands at a channel without ciphertext behind it. Port 0's preemptable channel starts a frame only
once 384 bytes of it, or all of it, are in the FIFO. With ``ready`` held high the engine keeps ``valid``
high through a frame as long as the lane keeps up with the line: at 1 Gb/s on port 0 and 100 Mb/s on ports
1 to 4 there is no gap in mid-frame.

Registers
---------

Registers are 32 bits wide. Only word accesses (``ahb_hsize`` = 2) are taken. Another size, or an address
not in the table, ends with a two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a
zero-wait OKAY.

Writes to fabric registers complete without wait states, and reads of fabric registers take one wait
state. A write of the configuration waits while a copy to the core domain holds the registers. Core
registers are reached through a handshake: the transfer waits about 11 fabric cycles and ends with ERROR
if the core domain is in reset when it starts or enters reset before it ends.

Unused bits read 0 and ignore writes. A write to a read-only register is ignored and ends with OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - content
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x4D535458
     - block identifier
   * - 0x004
     - STATUS
     - fabric
     - RO
     - 1
     - bit 0: the core domain is in reset (synchronized)
   * - 0x008
     - IRQ_STATUS
     - fabric
     - W1C
     - 0
     - bit 0: an SA reached its last PN; bit 1: a frame was discarded
   * - 0x00C
     - IRQ_ENABLE
     - fabric
     - RW
     - 0
     - bits 1:0; ``irq`` is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE
   * - 0x010
     - SCI_MAC_HI
     - fabric
     - RW
     - 0
     - system MAC address bytes 0 to 3 (byte 0 in [31:24])
   * - 0x014
     - SCI_MAC_LO
     - fabric
     - RW
     - 0
     - [15:0]: system MAC address bytes 4 and 5
   * - 0x018 to 0x028
     - PORT_ID0 to PORT_ID4
     - fabric
     - RW
     - port + 1
     - [15:0]: the port identifier in the SCI
   * - 0x100
     - SA_VALID
     - core
     - RO
     - 0
     - [15:0]: one valid bit per SA
   * - 0x140 to 0x17C
     - SA_PN0 to SA_PN15
     - core
     - RW
     - 0
     - read: the SA's next PN (0xFFFFFFFF once PN 0xFFFFFFFF has been handed out); write: sets the next PN if the value written is greater
   * - 0x180 to 0x1A4
     - FRAMES0 to FRAMES9
     - core
     - RO
     - 0
     - frames of stream s whose ICV has been written, modulo 2^32
   * - 0x1C0 to 0x1D0
     - DISCARDS0 to DISCARDS4
     - core
     - RO
     - 0
     - [15:0]: frames of port p discarded for an invalid SA, modulo 2^16
   * - 0x1E0 to 0x1F0
     - PREEMPTS0 to PREEMPTS4
     - core
     - RO
     - 0
     - [15:0]: times the lane's preemptable frame of port p was suspended for an express frame of the same
       port, modulo 2^16
   * - 0x200 to 0x210
     - FRAGMENT0 to FRAGMENT4
     - core
     - RO
     - 0
     - [10:0]: bytes of the lane's current preemptable frame of port p taken in its current fragment;
       [26:16]: bytes of its output frame (length + 32) not yet taken

Configuration (SCI_MAC_HI, SCI_MAC_LO, PORT_ID) is copied to the core domain after every write and after
every core reset. A frame uses the configuration that the core domain holds when its first beat is decoded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two streams want the cipher lane
     - express first (port 0's express stream before the others), then key installation, then preemptable;
       round-robin within a class, up to four operations a turn
   * - an express frame's first block waits while a preemptable or H operation is in the lane
     - that operation is abandoned and issued again later; later blocks of the express frame wait for the
       operation in the lane, at most one operation time
   * - a suspended preemptable frame and an active express frame of the same port
     - the preemptable frame resumes whenever no express operation waits; a preemptable frame is not
       started while an express frame of its port is active
   * - two lane operations, or a lane operation and a key write, want the SA store
     - the lane's key reads first; key writes take the one free slot in ten cycles, or every cycle when the
       lane is idle
   * - two streams' hash state in the context store
     - the hash unit alone uses it, one stream at a time, in the order the lane finished the blocks
   * - header, ciphertext and ICV writes and the two channels' reads on one FIFO
     - writes and reads alternate when both wait; within a stream, words are written in frame order
   * - a key for SA x while frames of SA x are in the engine
     - ``key_ready`` stays low until they are finished; frames offered meanwhile are taken as usual
   * - a first beat for SA x while its key is being installed
     - the frame is discarded and counted
   * - a first beat for SA x that moves three cycles or fewer before the first key word for SA x, or later
     - the frame is discarded and counted; a frame admitted earlier keeps ``key_ready`` low until it is
       finished
   * - an AHB write of SA_PN x and a PN allocation of SA x in the same cycle
     - the allocation first; the write then applies if still greater than the next PN
   * - SA x hands out PN 0xFFFFFFFF
     - SA x becomes invalid at once; IRQ_STATUS bit 0 is set
   * - an interrupt event and a W1C of its IRQ_STATUS bit in the same ``fab_clk`` cycle
     - the bit stays set
   * - AHB read of a statistics counter while it counts
     - the value before or after the event; the order is free
   * - AHB write of SCI_MAC or PORT_ID during traffic
     - frames whose first beat is decoded after the core domain has the new value use it; the order against
       a frame in transfer is free
   * - core reset during an AHB access to a core register
     - the access ends with ERROR; fabric registers are not affected
   * - fabric reset during an AHB access to a core register
     - the access is abandoned; the core domain finishes or drops its half without effect on traffic
   * - core reset in mid-installation
     - every SA is invalid after the reset; the key must be installed again (a fresh key)
   * - core reset during traffic
     - frames in the engine are lost; every MAC channel drops ``valid`` at once, mid-frame included

Resets
------

A reset of one domain alone does what the specification's section on resets says. The minimum lengths
below flush every pipeline, synchronizer and both directions of both handshakes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``core_rst_n``
     - 40 ns
     - the fabric side must see the core reset through its synchronizer and drop both requests, and that
       drop must reach the core side before the register block's core-clock half leaves reset, one cycle
       after the core's reset synchronizer releases; with crossing delays bounded at one core period and the
       assertion at the fabric synchronizer within 7.5 ns (timed through the reset synchronizer's clear
       arcs by our own sign-off check) this needs 22.5 ns
   * - ``fab_rst_n``
     - 40 ns
     - the core side must see both requests fall and drop its acknowledges before the fabric side samples
       them after the release; with the same bound this needs 27.5 ns
   * - both together
     - 40 ns
     - as above
   * - ``core_rst_n`` with ``test_mode`` at 1
     - 45 ns
     - the pin reaches every reset directly, without the synchronizer and the release flops, so the
       register block's core-clock half samples its request synchronizers at once and the requests need
       the whole 45 ns to fall

The core domain does not take a separate synchronized copy of ``fab_rst_n``. A fabric reset clears both
request flops at once, and the core side sees it through their synchronizers, which is the only thing the
core domain must do on a fabric reset.

``fab_clk`` must run while ``core_clk`` runs; interrupt events that occur while it is stopped can be lost.

A transfer may start on the AHB in the first ``fab_clk`` cycle after ``fab_rst_n`` rises. The core units
leave reset at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, so ``qm_ready`` rises at
the fourth edge at the earliest, and the core domain takes traffic once it has. STATUS bit 0 falls only
after the units have left reset.
