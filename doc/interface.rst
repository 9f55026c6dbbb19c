Waal-FEX interface
==================

Waal-FEX receives four calorimeter layer links, aligns them by crossing, keeps
the last 32 crossings in a latency buffer for readout on a level-1 accept, and
sends up to four electron objects per crossing. Everything the chip sees at
its ports and through its register ring is specified here, at both levels:
the top ``waal_fex`` and the hardened ``cluster_engine``. Cycle numbers count
rising edges of ``clk`` (12.5 ns) unless a ring cycle (``ring_clk``, 100 ns)
is named.

Waal-FEX L64 (top ``waal_fex_l64``) is a derivative for a longer level-1
latency. Its latency buffer keeps the last 64 crossings, and it carries
both changes made after sign-off (the presampler in the front fraction and
the plateau rule of the peak check). Its ports, clocks and timing are the
base's. Where L64 differs, the text and tables below give its value beside
the base's, and the buffer's depth is written D (32 crossings in the base,
64 in L64).

.. list-table::
   :header-rows: 1

   * - item
     - Waal-FEX
     - Waal-FEX L64
   * - latency buffer depth D
     - 32 crossings (3.2 us)
     - 64 crossings (6.4 us)
   * - write slot and complete bits
     - 5 bits, 32 complete bits
     - 6 bits, 64 complete bits
   * - SRAM address ``{slot, column}``
     - 8 bits
     - 9 bits
   * - ``IDENT``
     - 0x57460001
     - 0x57464001
   * - ``LATENCY`` field, legal L
     - 5 bits, 1 to 27
     - 6 bits, 1 to 59

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz in ``func``, 20 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``link0_data`` .. ``link3_data``
     - in
     - 4 x 64
     - ``clk``
     - layer links 0 (presampler) to 3 (back), one phi column per cycle
   * - ``link_valid``
     - in
     - 4
     - ``clk``
     - bit k qualifies ``linkk_data``
   * - ``l1a``
     - in
     - 1
     - ``clk``
     - level-1 accept, one accept per cycle in which it is high
   * - ``obj_start``
     - out
     - 1
     - ``clk``
     - high in slot 0 of every object frame
   * - ``obj_valid``
     - out
     - 1
     - ``clk``
     - ``obj_data`` holds an object
   * - ``obj_data``
     - out
     - 32
     - ``clk``
     - trigger object, zero when ``obj_valid`` is low
   * - ``ro_valid``
     - out
     - 1
     - ``clk``
     - ``ro_data`` holds a readout word
   * - ``ro_first``, ``ro_last``
     - out
     - 1, 1
     - ``clk``
     - first and last of the 32 words of a readout
   * - ``ro_incomplete``
     - out
     - 1
     - ``clk``
     - high with every word of a readout whose crossing was not completely written
   * - ``ro_data``
     - out
     - 64
     - ``clk``
     - readout word, zero when ``ro_valid`` is low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     -
     - scan chains; bits 4:0 belong to the top, bits 5j+9:5j+5 to ``u_engine<j>``

In ``func`` mode ``scan_en`` and ``test_mode`` are held low. Every output is
driven from a register. No input is used combinationally toward an output.

Link words
----------

A link word carries one phi column of one depth layer:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10e+9 : 10e
     - energy of eta e (e = 0 to 5), unsigned
   * - 62:60
     - column number, 0 to 7
   * - 63
     - crossing parity, toggles every crossing

A link sends columns 0 to 7 of a crossing in consecutive cycles and the next
crossing's column 0 in the cycle after column 7. Links may be up to three
cycles apart. A link whose bit in ``LINK_ENABLE`` is 0 is ignored, its FIFO
is kept empty, and its energies are zero on the column bus and its words
in the latency buffer hold zero energies.

Alignment
---------

Each link has a four-word FIFO. The sequence number of a word is
``{parity, column}`` (0 to 15). Word a is *ahead* of word b when
``(seq(a) - seq(b)) mod 16`` is 1 to 7. The aligner is either *hunting* or
*locked*. In every cycle it does exactly one of the following, in this order
of priority, on the FIFOs after the words sampled at the previous edge were
appended (a word that arrives into an empty FIFO is its head at once):

1. **Overflow.** A word that arrives at a FIFO already holding four words
   empties that FIFO and is itself discarded. ``FIFO_OVERFLOWS`` counts each
   FIFO emptied. The aligner hunts.
2. **Excess depth.** If every enabled FIFO holds two words or more, all
   FIFOs are emptied and the aligner hunts. ``REALIGNS`` counts one. This
   removes latency that a link gap has left behind.
3. **Drop.** Every enabled head that some other enabled head is ahead of is
   dropped. ``WORDS_DROPPED`` counts each. The aligner hunts.
4. **Release or discard.** If every enabled FIFO has a head and all heads
   have the same sequence number:

   * hunting: a column 0 is released and the aligner locks; any other column
     is discarded from every FIFO without a count;
   * locked: the expected column (the one after the last released, with the
     parity toggling after column 7) is released; any other column makes the
     aligner hunt, is handled in the same cycle as when hunting, and
     ``REALIGNS`` counts one.

5. **Stall.** Otherwise nothing is popped. If locked, the aligner hunts and
   ``REALIGNS`` counts one, because a locked stream releases a column every
   cycle.

With no enabled link the aligner pops and counts nothing, and it hunts. A
released column leaves the
aligner on the edge after its last word was sampled (edge 1 of the latency
table in the specification). A crossing is *complete* when its columns 0 to 7
are released in eight consecutive cycles while locked (the release of column
0 that locks the aligner counts as locked). Any event that makes
the aligner hunt ends the crossing in progress as incomplete.

Column bus
----------

The top launches each released column on the column bus one edge after the
aligner releases it. Columns of a crossing are launched in consecutive cycles
in the order 0 to 7. After column 7, or after any cycle without a column, the
next column launched is a column 0. The bus reaches every engine in one cycle.

.. list-table::
   :header-rows: 1

   * - engine port
     - width
     - meaning
   * - ``col_valid``
     - 1
     - a column is on the bus
   * - ``col_column``
     - 3
     - column number
   * - ``col_parity``
     - 1
     - crossing parity
   * - ``col_link_valid``
     - 4
     - enabled links (bit k: link k contributed energies)
   * - ``col_energy``
     - 240
     - energy of layer l, eta e at bits 60l+10e+9 : 60l+10e

Other engine ports
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks from the top's trees
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - synchronized resets from the top, active low
   * - ``engine_id``
     - in
     - 2
     - strap, tied at the top to j for ``u_engine<j>``
   * - ``cfg_apply``
     - in
     - 1
     - one-cycle apply pulse from the top
   * - ``cfg_staged``
     - out
     - 1
     - the engine's staged set is complete and current
   * - ``cand_valid``
     - out
     - 2
     - bit s: seed s passed the seed and cut rules
   * - ``cand_energy``
     - out
     - 32
     - cluster energy E of seed s at bits 16s+15 : 16s, zero unless seed s is valid
   * - ``cand_eta``
     - out
     - 12
     - eta offset of seed s at bits 6s+5 : 6s, two's complement, zero unless seed s is valid
   * - ``cand_phi``
     - out
     - 12
     - phi offset of seed s at bits 6s+5 : 6s, two's complement, zero unless seed s is valid
   * - ``cand_frac``
     - out
     - 10
     - front fraction of seed s at bits 5s+4 : 5s, zero unless seed s is valid
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - four ``clk`` chains (bits 3:0) and one ``ring_clk`` chain (bit 4)

Engine timing
~~~~~~~~~~~~~

Let edge C be the edge at which the engine samples column 7 of a crossing
from the bus. ``cand_valid`` and ``cand_energy`` change at edge C+4 and
``cand_eta``, ``cand_phi`` and ``cand_frac`` at edge C+9, for every legal
``DIVIDERS``. All ``cand_*`` outputs are registers and hold their values until
the next crossing's update. A seed that is valid but fails a cut keeps its
energy and quotient fields with ``cand_valid`` low. A core reset clears
``cand_valid``; the other fields are undefined until the first update after
it. A crossing whose column 7 never reaches the bus
produces no update. The engine samples column k of its window when
``col_valid`` is high and ``col_column`` equals ``engine_id + k``.

Cluster engine function
-----------------------

Engine j sees window columns j to j+4 (window column index c = 0 to 4), eta 0
to 5 and layers 0 to 3; e(l, c, eta) is a 10-bit energy. Its seed towers are
at c = 2 and eta 2 (seed 0) and eta 3 (seed 1). For seed s, let (dc, de) with
dc, de in {-1, 0, 1} index the 3 x 3 towers around it (c = 2 + dc,
eta = 2 + s + de).

Cluster
~~~~~~~

A cell is *above noise* when its energy is strictly greater than
``NOISE_THRESHOLD`` of its layer. A cell joins the cluster of seed s when it
is above noise and either

* lies in the seed tower (dc = de = 0) or in one of the four towers sharing a
  face with it (\|dc\| + \|de\| = 1), in any layer, or
* lies in a corner tower and shares a face in its own layer with a member,
  or lies directly above or below a member of the same corner tower.

Corner cells reach the cluster through an edge tower of their own layer or
through their tower's neighbouring layers, so four growth steps give the
whole cluster.

Sums and quotients
~~~~~~~~~~~~~~~~~~

Each width below holds every value the quantity can take.

With m = 1 for members and 0 otherwise, and w_l the layer's
``DEPTH_WEIGHT``:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
   * - S_l
     - sum of m·e over the 3 x 3 towers in layer l
     - 14
   * - E
     - S_0 + S_1 + S_2 + S_3 (cluster energy)
     - 16
   * - W
     - sum over l of w_l·S_l (depth-weighted energy)
     - 24
   * - N_eta
     - sum over l of w_l·(U_l − D_l), where U_l and D_l sum m·e over the three
       towers with de = +1 and de = −1
     - 25, signed
   * - N_phi
     - sum over l of w_l·(R_l − L_l), where R_l and L_l sum m·e over the three
       towers with dc = +1 and dc = −1
     - 25, signed
   * - T
     - sum of e over the four layers of the seed tower, no threshold
     - 12
   * - I
     - sum of e over all layers of the 16 towers of the 5 x 5 around the seed
       that are outside its 3 x 3, no threshold
     - 16

Seed s is valid when T > ``SEED_THRESHOLD``, E > 0 and W > 0. It passes the
cuts when 256·S_1 ≥ ``FRACTION_CUT``·E and 16·I ≤ ``ISOLATION_CUT``·E.
``cand_valid[s]`` is high when the seed is valid and passes both cuts.

The quotients use q(n, d) = min(floor(32·n / d), 31) for 0 ≤ n ≤ d:

* eta offset = sign(N_eta) · q(\|N_eta\|, W), 6-bit two's complement (−31 to 31);
* phi offset = sign(N_phi) · q(\|N_phi\|, W), likewise;
* front fraction = q(S_1, E), 5 bits.

A positive offset points toward higher eta or higher column.

Trigger objects
---------------

The top sums the four layers of each of the eight seed towers for every
crossing. Candidate (j, s) of crossing N survives when ``cand_valid[s]`` of
engine j is high, its tower sum is greater than in crossing N−1 and not less
than in crossing N+1. The survivors are sorted by E, largest first, ties going
to the lower engine and then to seed 0. The first four are sent, and
``CANDIDATES_DROPPED`` counts the rest. A suppressed crossing (see below) has
no survivors and adds nothing to ``CANDIDATES_DROPPED``.

.. list-table:: Object word
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - cluster energy, min(E, 4095)
   * - 13:12
     - engine j (window column j+2)
   * - 14
     - seed s (eta 2+s)
   * - 20:15
     - eta offset
   * - 26:21
     - phi offset
   * - 31:27
     - front fraction

Every complete crossing gets a frame of eight cycles. If edge k samples the
crossing's last link word, slot t (t = 0 to 7) of its frame is launched at
edge k+14+t. ``obj_start`` is high in slot 0, and slots 0 to 3 carry the
sorted objects with ``obj_valid`` high, as many as there are. The last slot
is launched at edge k+17, so the latency is 17 cycles at every legal
``DIVIDERS``. Frames of consecutive crossings follow each other with no gap.

A crossing's objects are sent only if the aligner stayed locked from the
release of column 2 of crossing N−1 to the release of column 5 of crossing
N+1, because the peak check needs both neighbours' seed towers. Otherwise
the frame is sent with no objects and ``CROSSINGS_SUPPRESSED`` counts one.

Latency buffer and readout
--------------------------

Each released column is written to the eight SRAMs at address
``{slot, column}`` (8 bits, 9 in L64), where SRAM 2k holds bits 31:0 and SRAM 2k+1 bits 63:32 of
link k's word as rebuilt from the bus: ``{parity, column, energies}``.

The write slot counts crossings by time. Let n be the number of edges since
the edge at which the slot last advanced or n last restarted. At an edge that
launches column 0 on the bus, the slot advances if n ≥ 4 and otherwise stays,
and n restarts at 0. At any other edge the slot advances when n reaches 8, so
the slot keeps counting while the links are lost. Each slot has a
*complete* bit, cleared when the slot advances to it and set when a complete
crossing's column 7 is written into it.

An accept sampled at edge a refers to slot (S − L) mod D, where S is the
write slot after edge a and L is ``LATENCY``. It is taken when all of these
hold, and otherwise dropped:

* the last taken accept was sampled 32 edges or more before, so readouts
  never overlap (else ``ACCEPTS_TOO_CLOSE`` counts one);
* the design is running (see resets) and the slot has advanced at least L
  times after the edge that launched the first locked column 0 since the last
  core reset; the advance at that edge itself does not count (else
  ``ACCEPTS_EARLY`` counts one).

An accept that fails both rules counts in both counters.

A taken accept counts in ``READOUTS``. Its 32 words are launched at edges a+8
to a+39: word i holds link (i mod 4)'s word of column floor(i/4). ``ro_first``
is high with word 0, ``ro_last`` with word 31, and ``ro_incomplete`` with
every word if the slot's complete bit was clear at edge a+1, which
``READOUTS_INCOMPLETE`` also counts.

A readout latches the SRAM address of its column c for the last time at edge
a+9+4c. Because a column 0 can advance the write slot after four edges, the
write slot can reach the slot being read before that (with L = D − 5, the
largest, from edge a+17 on). Column c of a crossing that is launched on the bus into the slot
being read at an edge from a+1 to a+8+4c is therefore not written, so no
address is rewritten before the readout has latched it for the last time.
These addresses keep the words they held, and the crossing being written does
not set the slot's complete bit, so a later readout of it has
``ro_incomplete`` high. When the slot advances every eight edges, it reaches
the slot being read at edge a+33 or later and no column is held back.

Register ring
-------------

The ring is eight bits wide with a valid bit and runs on ``ring_clk``. It
passes the top's node (address 0), then ``u_engine0`` to ``u_engine3``
(addresses 1 to 4). Each node delays the ring by exactly one cycle and passes
every byte through, changing only the bytes described below.

Frames
~~~~~~

A frame is six consecutive bytes with valid high, followed by at least one
cycle with valid low.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:5
     - zero
   * - 0
     - 4:3
     - command: 0 write, 1 read, 2 apply, 3 reserved
   * - 0
     - 2:0
     - node address, 7 for every engine
   * - 1
     - 7
     - error flag, sent as 0 and set by a node
   * - 1
     - 6:0
     - register address
   * - 2 to 5
     - 7:0
     - data bits 31:24, 23:16, 15:8, 7:0

A node starts a frame only on a rising valid (valid low in the previous
cycle). After its reset a node ignores the ring and sends valid low until it has
sampled valid low, so a frame whose first byte is sampled at the first
ring edge after the reset is released is ignored. A frame that ends before six
bytes writes and applies nothing; if it is a read, the addressed node has
already replaced the data bytes it passed on. Bytes beyond the sixth are
passed through unchanged and ignored.

The error flag is in byte 1 because a node delays the ring by one cycle: byte
0 has left the node before the register address arrives.

* **Write.** The addressed node (every engine for address 7) writes the
  register when it has the sixth byte.
* **Read.** The addressed node replaces bytes 2 to 5 with the register's
  value. No engine answers a read of node 7, and its data bytes pass
  unchanged. The data bytes of a read that is flagged as an error pass through
  unchanged.
* **Apply.** Every node takes it, whatever the address. Node a loads its
  last applied set from its registers on the ring edge 4 − a cycles after the
  edge at which it samples the sixth byte, so all five nodes load in the same ring cycle and every write
  lands wholly before or wholly after it in all of them.
* **Errors.** The addressed node sets the error flag for a read or write of
  an unused register and for a write of a read-only one. ``u_engine3`` sets it
  for a read or write of node 5 or 6 and for a read of node 7. An apply is
  never flagged for its address. The top's node sets it for command 3. A frame
  that arrives with the error flag set changes nothing.

Top node registers (address 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - width
     - reset
     - access
     - meaning
   * - 0x00
     - ``IDENT``
     - 32
     - 0x57460001 (L64: 0x57464001)
     - RO
     - identity word; bits 15:8 give a derivative's buffer depth in crossings and read 0 in the base
   * - 0x01
     - ``LATENCY``
     - 5 (L64: 6)
     - 16
     - RW
     - accept latency L in crossings; a write takes bits 4:0 and clips them to 1 to 27 (L64: bits 5:0, clipped to 1 to 59)
   * - 0x02
     - ``LINK_ENABLE``
     - 4
     - 0xF
     - RW
     - bit k enables link k
   * - 0x03
     - ``STATE``
     - 2
     - 0
     - RO
     - bit 0 running, bit 1 aligner locked
   * - 0x10
     - ``WORDS_DROPPED``
     - 16
     - 0
     - RO
     - link words dropped behind a newer head
   * - 0x11
     - ``FIFO_OVERFLOWS``
     - 16
     - 0
     - RO
     - FIFOs emptied on overflow
   * - 0x12
     - ``REALIGNS``
     - 16
     - 0
     - RO
     - excess-depth clears, sequence errors and stalls while locked
   * - 0x13
     - ``CROSSINGS_SUPPRESSED``
     - 16
     - 0
     - RO
     - frames sent without objects because a neighbour was not locked
   * - 0x14
     - ``CANDIDATES_DROPPED``
     - 16
     - 0
     - RO
     - survivors beyond the fourth
   * - 0x15
     - ``ACCEPTS_TOO_CLOSE``
     - 16
     - 0
     - RO
     - accepts dropped during a readout
   * - 0x16
     - ``ACCEPTS_EARLY``
     - 16
     - 0
     - RO
     - accepts dropped before running or before L slots were written
   * - 0x17
     - ``READOUTS``
     - 16
     - 0
     - RO
     - accepts taken
   * - 0x18
     - ``READOUTS_INCOMPLETE``
     - 16
     - 0
     - RO
     - readouts sent with ``ro_incomplete``

Counters saturate at 0xFFFF and are cleared by the core reset. The ring side
holds a copy that is refreshed continuously through the status handshake, at
most 2 us of running ``ring_clk`` old, and valid again within 2 us after a ring reset. ``LATENCY`` and ``LINK_ENABLE`` act only once applied, from the cycle in
which ``cfg_apply`` is high. A link enabled by an apply takes its first word
at the edge after the one that raises ``cfg_apply``. The aligner releases
column 0 one edge before it is on the bus, so a link enable applied while
locked first acts on that crossing's column 2, where the newly enabled link
has no word yet: the aligner stalls at column 2 and hunts.

Engine node registers (addresses 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - width
     - reset
     - access
     - meaning
   * - 0x00 to 0x03
     - ``NOISE_THRESHOLD0`` to ``3``
     - 10
     - 8
     - RW
     - noise threshold of layer 0 to 3
   * - 0x04
     - ``SEED_THRESHOLD``
     - 12
     - 64
     - RW
     - seed tower threshold
   * - 0x05 to 0x08
     - ``DEPTH_WEIGHT0`` to ``3``
     - 8
     - 16
     - RW
     - depth weight of layer 0 to 3
   * - 0x09
     - ``FRACTION_CUT``
     - 8
     - 0
     - RW
     - front fraction cut, in 1/256
   * - 0x0A
     - ``ISOLATION_CUT``
     - 8
     - 255
     - RW
     - isolation cut, in 1/16
   * - 0x0B
     - ``ENGINE_INFO``
     - 11
     - see text
     - RO
     - bits 1:0 ``engine_id``, bits 10:8 ``DIVIDERS``

Unused bits read as zero and are ignored on writes.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Each node keeps three sets on the ring side: its registers, the *last applied
set* (loaded from the registers by an apply command, and to the defaults by a
ring reset) and the *holding register*, which no reset clears. A 2-bit
generation count, equal in all five nodes, advances at every apply load and
is cleared by a ring reset.

A transfer copies the last applied set and its generation into the holding
register, then hands it to the core side through a four-phase request and
acknowledge handshake with two-stage synchronizers. The core side copies the
holding register into its *staged set* when it sees the request, and the
transfer is complete when it then sees the request fall. A transfer opens
after an apply load (as soon as no transfer is open) and after a core reset
(the core side asks for a refetch). A refetch sends the last applied set
again and never reloads it from the registers, so a ring write during a
refetch cannot reach some nodes and miss others.

The core side reports its set as staged (``cfg_staged`` of an engine) when a
transfer has completed, no transfer is open, the set has not been applied,
and its generation equals the ring side's current generation. On
``cfg_apply`` a node applies the staged set as it stood when it last reported
staged, so a transfer that begins while the apply is under way cannot mix
sets. The top raises ``cfg_apply`` for one cycle when its own set and all
four engines' sets are staged, in the cycle that column 0 of a crossing is on
the bus, or at once while the aligner is hunting or the design is not yet
running, and never more than 30 cycles after it first sees all five staged,
because a newer set can be reported about 440 ns after an apply load. A ring
reset also withdraws every staged set that has not been applied, and a node
whose core has applied no set since its own reset then fetches again. During
a core reset the applied set returns to the defaults, and it is used again
only once the refetched set is applied. A set is applied at most 2 us after its apply load while the ring clock
runs. At an engine, ``cfg_staged`` falls within 100 ns of an apply load, rises
for the new set no sooner than 200 ns and no later than 1.6 us after it,
and a set withdrawn by a ring reset is gone before a 400 ns reset ends. Each crossing is processed with the set most recently applied at or
before the cycle its column 0 is on the bus, in all five nodes.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write during an open transfer
     - changes the registers only; the transfer carries the last applied set
   * - apply command while a transfer is open
     - the open transfer completes with the older set, which is not reported
       as staged; a new transfer follows, and only the new set is applied
   * - ``cfg_apply`` against a crossing in flight
     - the crossing keeps its set; the next crossing's column 0 takes the new one
   * - ring reset during a transfer
     - the staged set is wholly old or wholly new and is not applied; the core
       keeps its applied set until the next apply command
   * - accept during a readout
     - dropped, ``ACCEPTS_TOO_CLOSE``
   * - accept before L slots are written
     - dropped, ``ACCEPTS_EARLY``
   * - SRAM read and write of one address
     - column c launched into the slot being read at an edge from a+1 to
       a+8+4c is not written, and its crossing leaves the slot's complete bit
       clear

Resets
------

Both resets are asserted asynchronously and released through
``reset_sync`` at the top, two edges of their own clock after the input
rises. After a core reset, the third ``clk`` edge after ``rst_n`` rises is
the first that samples ``l1a`` and the links. ``test_mode`` bypasses the synchronizers. Each reset must be held low
for at least 400 ns (four ``ring_clk`` periods).

The core reset sets the limit. Before the core leaves reset, every ring side
must see the core side's acknowledge, refetch and status handshake signals at
their reset values, or a transfer could complete against a core that has
forgotten it. Those signals cross on two-stage synchronizers clocked by
``ring_clk``, which need up to three periods (two stages and one period for a
metastable first stage to resolve), 300 ns. One more period covers the
unknown phase between the reset's assertion and ``ring_clk``, so 400 ns. The
core pipelines themselves are cleared asynchronously, and the core's own
release synchronizer needs two ``clk`` edges (25 ns). A ring reset needs the
same for the core sides, three ``clk`` periods (37.5 ns) to see the ring
sides' request, ring-ready and generation signals at their reset values, and
is held to the same 400 ns so that one figure serves both resets.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core alone
     - empties the aligner, pipelines and readout; clears the counters, the
       slot counter and the complete bits; ``obj_*`` and ``ro_*`` are low;
       links and accepts are ignored. The ring side keeps its registers and
       last applied set. After release every node asks for a refetch; the
       design is *running* once the refetched set is applied, at most 2 us
       after release. An apply load before the refetched set is applied
       replaces it, and the design is *running* once that set is applied, at
       most 2 us after its load. Until then link words are ignored and accepts count in
       ``ACCEPTS_EARLY``.
   * - ring alone
     - returns every node's registers and last applied set to their defaults,
       clears the generation, drops a frame in flight and holds
       ``ring_out_*`` low; the core keeps running on its applied set
   * - both
     - all of the above; after release the defaults are fetched and applied
