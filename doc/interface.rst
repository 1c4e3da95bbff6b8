.. ----------------------------------------------------------------------------
.. interface.rst : Loja-VAI ports, packets, registers and ordering
.. ----------------------------------------------------------------------------

==================================
Loja-VAI Interface Specification
==================================

1 Overview
==========

Loja-VAI interpolates 32 FP32 vec4 vertex attributes for each pixel of a
primitive and returns them to the cluster register file. The rasterizer feeds
it over three valid/ready ports (primitives and configuration, vertex
attribute writes, pixels), and results leave on a 288-bit credit-based port.
All ports are synchronous to the single core clock ``clk`` and are sampled on
its rising edge.

The block is built as the top level ``vai_top`` and four copies of the
partition ``vai_partition``. The partition ports in section 7 are internal to
the block but are specified here because each partition is hardened and
timed on its own.

2 Top-Level Ports
=================

2.1 Port list
-------------

The top-level ports are listed in the following table. Every output is driven
from a flip-flop, and every input is registered before it steers any logic.

=============== ===== ====== ===== ==============================================
Port            Dir   Width  Edge  Description
=============== ===== ====== ===== ==============================================
``clk``         in    1      north Core clock, 1.0 GHz
``rst_n``       in    1      north Synchronous reset, active low
``prim_valid``  in    1      north Primitive port valid
``prim_ready``  out   1      north Primitive port ready
``prim_data``   in    128    north Primitive or configuration packet
``vtx_valid``   in    1      north Vertex write valid
``vtx_ready``   out   1      north Vertex write ready
``vtx_slot``    in    5      north Vertex slot of the write (0 to 31)
``vtx_attr``    in    5      north Attribute of the write (0 to 31)
``vtx_data``    in    128    north One FP32 vec4, component c in bits 32c+31:32c
``pix_valid``   in    1      north Pixel port valid
``pix_ready``   out   1      north Pixel port ready
``pix_data``    in    80     north Pixel packet
``res_valid``   out   1      south Result beat valid
``res_data``    out   288    south Result beat
``res_credit``  in    1      south One register file entry freed
``scan_en``     in    1      north Scan shift enable, 0 in functional mode
``scan_in``     in    16     north Scan chain inputs
``scan_out``    out   16     north Scan chain outputs
=============== ===== ====== ===== ==============================================

2.2 Handshake
-------------

A transfer takes place on a rising edge at which both valid and ready are
high. The rasterizer holds valid and the payload stable until the transfer.
Each ready output comes from a flip-flop and never depends on valid in the
same cycle, so the rasterizer can present a transfer on two ports in a cycle
in which it has seen both readies high and count on both being accepted at
the next edge.

The result port has no ready. ``res_valid`` is high for one cycle for each
beat. A beat is sent only against a credit, and the register file returns one
pulse on ``res_credit`` for each entry that it frees. At most 255 credits can
be outstanding. The register file must grant at least L/2 credits for the
largest live count L in use (section 6.1), 16 at 32 live attributes, because
a pixel is dispatched only with credits for all its beats. ``res_data`` is
zero after reset and holds the last beat while ``res_valid`` is low.

3 Primitive Port Packets
========================

3.1 Packet type
---------------

Bit 0 of ``prim_data`` gives the packet type: 0 for a primitive and 1 for a
configuration. Both packets travel in order on the same port.

3.2 Primitive packet
--------------------

The primitive packet is laid out as the following table shows.

========= ============= ===================================================
Bits      Field         Description
========= ============= ===================================================
0         ``type``      0
5:1       ``slot0``     Vertex slot of vertex 0
10:6      ``slot1``     Vertex slot of vertex 1
15:11     ``slot2``     Vertex slot of vertex 2
17:16     ``first``     Index (0 to 2) of the first-submitted vertex
31:18     reserved      Ignored
63:32     ``inv_w0``    1/w of vertex 0, FP32
95:64     ``inv_w1``    1/w of vertex 1, FP32
127:96    ``inv_w2``    1/w of vertex 2, FP32
========= ============= ===================================================

The provoking vertex is selected by two fields: ``first`` in the primitive
packet and ``last_vtx`` in the configuration that applies to the primitive.
It is vertex ``first`` under the first-vertex convention and the vertex
before it in cyclic order, (``first`` + 2) mod 3, under the last-vertex
convention. A ``first`` field of 3 is taken as 0. Every combination is given
in the following table.

=========== ======================== ========================
``first``   ``last_vtx`` = 0 (first) ``last_vtx`` = 1 (last)
=========== ======================== ========================
0           vertex 0                 vertex 2
1           vertex 1                 vertex 0
2           vertex 2                 vertex 1
3           vertex 0                 vertex 2
=========== ======================== ========================

The provoking vertex selects the value of every flat attribute. Two or three
slots of one primitive may be equal.

3.2.1 Requirement on the rasterizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rasterizer must set ``first`` to the index of the vertex that was
submitted first, with vertices 0 to 2 in submission order counted cyclically
from it, and must leave the choice of convention to ``last_vtx``. It must not
place the provoking vertex itself in ``first``, because the block would then
apply the last-vertex convention a second time and return the flat
attributes of the wrong vertex. A rasterizer that does resolve the provoking
vertex itself must send ``last_vtx`` = 0 and that vertex's index in
``first``.

3.3 Configuration packet
------------------------

The configuration packet is laid out as the following table shows.

========= ============= ===================================================
Bits      Field         Description
========= ============= ===================================================
0         ``type``      1
1         ``last_vtx``  Provoking-vertex convention: 0 first, 1 last
4:2       ``live``      Live attributes, in groups of four, minus one
63:5      reserved      Ignored
127:64    ``qual``      Qualifier of attribute a in bits 65+2a:64+2a
========= ============= ===================================================

Attributes 0 to 4 x (``live`` + 1) - 1 are live. A qualifier is coded as the
following table shows.

====== ================================================================
Code   Qualifier
====== ================================================================
00     Perspective: interpolated with perspective-correct weights
01     Noperspective: interpolated with screen-space weights
1x     Flat: the provoking vertex's value, bit for bit
====== ================================================================

A configuration applies to every primitive accepted after it and to no
primitive accepted before it. After reset the configuration is all
attributes perspective, first-vertex convention and 32 live attributes
(``live`` = 7).

4 Vertex Write Port
===================

A write carries one attribute (``vtx_attr``) of one vertex slot
(``vtx_slot``) as an FP32 vec4 in ``vtx_data``. The stored words are used as
raw bits, so any 32-bit pattern can be written and a flat attribute returns it
unchanged.

5 Pixel Port Packets
====================

The pixel packet is laid out as the following table shows.

========= ============= ===================================================
Bits      Field         Description
========= ============= ===================================================
31:0      ``b1``        Screen-space barycentric of vertex 1, FP32
63:32     ``b2``        Screen-space barycentric of vertex 2, FP32
77:64     ``position``  Quad position, returned in the tag
78        ``last``      Last pixel of its primitive
79        ``empty``     The primitive covers no pixel
========= ============= ===================================================

The pixel packets form groups, each ending with a packet that has ``last`` or
``empty`` set. Group n belongs to the n-th primitive accepted after reset,
so a pixel packet belongs to the oldest primitive that is not yet retired. A
packet with ``empty`` set retires its primitive and produces no result, and
its other fields are ignored. A pixel may be accepted before its primitive.

6 Result Beats
==============

6.1 Beats of a pixel
--------------------

A pixel with L live attributes (L = 4 x (``live`` + 1) of its primitive's
configuration) returns L/2 beats. Beat k holds components 2(k mod 2) and
2(k mod 2) + 1 of the four attributes 4(k div 2) to 4(k div 2) + 3. Beats of
one pixel are sent in order of k, and pixels in the order in which they were
accepted. Beats of consecutive pixels may follow each other without a gap.

6.2 Beat format and result pin order
------------------------------------

The bits of ``res_data`` are listed in the following table. This is the
register file's bit order, and it is also the pin order on the south edge,
with bit 0 at the west end. The components of the west partitions lie west of
the tag and those of the east partitions east of it.

=========== ===================================================== ==========
Bits        Content                                               Source
=========== ===================================================== ==========
31:0        Attribute 4(k div 2) + 0, component 2(k mod 2)        SW
63:32       Attribute 4(k div 2) + 0, component 2(k mod 2) + 1    SW
95:64       Attribute 4(k div 2) + 1, component 2(k mod 2)        NW
127:96      Attribute 4(k div 2) + 1, component 2(k mod 2) + 1    NW
159:128     Tag                                                   top
191:160     Attribute 4(k div 2) + 2, component 2(k mod 2)        SE
223:192     Attribute 4(k div 2) + 2, component 2(k mod 2) + 1    SE
255:224     Attribute 4(k div 2) + 3, component 2(k mod 2)        NE
287:256     Attribute 4(k div 2) + 3, component 2(k mod 2) + 1    NE
=========== ===================================================== ==========

6.3 Tag
-------

The 32-bit tag is laid out as the following table shows.

========= ============= ===================================================
Bits      Field         Description
========= ============= ===================================================
13:0      ``position``  The pixel packet's quad position
17:14     ``beat``      Beat index k within the pixel
18        ``last``      Last beat of the pixel
26:19     ``prim``      Primitive number modulo 256, from 0 after reset
31:27     reserved      Zero
========= ============= ===================================================

The primitive number counts primitive packets (not configuration packets)
accepted since reset.

7 Partition Ports
=================

7.1 Port list
-------------

Partition p (0 to 3) owns the eight attributes a with a mod 4 = p, and holds
attribute a as its local attribute a div 4. The instances are
``u_partition_sw`` (p = 0), ``u_partition_nw`` (p = 1), ``u_partition_se``
(p = 2) and ``u_partition_ne`` (p = 3). The ports are listed in the following
table.

=================== ===== ====== =================================================
Port                Dir   Width  Description
=================== ===== ====== =================================================
``clk``             in    1      Core clock
``rst_n``           in    1      Reset from the top's reset pipeline, active low
``wr_valid``        in    1      Vertex write for a local attribute
``wr_slot``         in    5      Vertex slot
``wr_attr``         in    3      Local attribute
``wr_data``         in    128    FP32 vec4
``wr_credit``       out   1      One write buffer entry freed
``setup_valid``     in    1      Setup command
``setup_data``      in    50     Setup command fields
``setup_done``      out   1      Coefficients of one slot written
``setup_done_slot`` out   2      Coefficient slot of ``setup_done``
``weight_valid``    in    1      Pixel weights
``weight_data``     in    130    Coefficient slot and weights
``result_valid``    out   1      One component per lane
``result_data``     out   64     Lane 1 in bits 63:32, lane 0 in bits 31:0
``scan_en``         in    1      Scan shift enable
``scan_in``         in    4      Scan chain inputs
``scan_out``        out   4      Scan chain outputs
=================== ===== ====== =================================================

7.2 Writes and credits
----------------------

The partition buffers eight writes. The top holds eight write credits for
each partition, spends one for each ``wr_valid`` and gets it back with each
``wr_credit`` pulse. A write is drained into its bank one word a cycle, and
its credit is returned in the cycle after its last word is written, so a
returned credit shows that the write is in the bank.

The partition counts the writes that are in its banks modulo 2048. The top
counts the writes that it has sent to each partition the same way, so the
n-th write sent gives the count n.

7.3 Setup command
-----------------

The setup command fields are listed in the following table.

========= ============= =======================================================
Bits      Field         Description
========= ============= =======================================================
4:0       ``slot0``     Vertex slot of vertex 0
9:5       ``slot1``     Vertex slot of vertex 1
14:10     ``slot2``     Vertex slot of vertex 2
16:15     ``provoke``   Provoking vertex (0 to 2)
18:17     ``cslot``     Coefficient slot
34:19     ``qual``      Qualifier of local attribute a in bits 20+2a:19+2a
37:35     ``live``      Live local attributes minus one
38        ``fenced``    The command waits for a write count
49:39     ``fence``     Write count to wait for
========= ============= =======================================================

The top sends at most one command for each coefficient slot that is not yet
done, so four commands at most are outstanding and the partition queues them
without back pressure. Commands are set up in order. A command with
``fenced`` set starts when (count - ``fence``) mod 2048 is below 1024, where
count is the partition's count of writes in its banks. The top keeps every
fence that it sends within eight writes of that count (section 9.2), so the
comparison never wraps.

Setup reads the three vertices' words of every live local attribute and
writes the coefficients of section 8.3 into the coefficient slot. When the
last coefficient is written, ``setup_done`` pulses for one cycle with
``setup_done_slot`` equal to ``cslot``.

7.4 Weights and results
-----------------------

The weight fields are listed in the following table.

========= ============= =======================================================
Bits      Field         Description
========= ============= =======================================================
1:0       ``cslot``     Coefficient slot of the pixel
33:2      ``persp_i``   Perspective weight of vertex 1
65:34     ``persp_j``   Perspective weight of vertex 2
97:66     ``lin_i``     Screen-space weight of vertex 1
129:98    ``lin_j``     Screen-space weight of vertex 2
========= ============= =======================================================

Between pulses of ``setup_done``, ``setup_done_slot`` holds the coefficient
slot of the last pulse (0 after reset). ``result_data`` holds the last result
while ``result_valid`` is low, and is undefined until the first result after
reset.

For a pixel of a slot with n live local attributes, ``result_valid`` is high
for 2n consecutive cycles, starting exactly 9 cycles after the cycle in which
``weight_valid`` is high. In result cycle c (0 to 2n - 1), lane l returns
component 2(c mod 2) + l of local attribute c div 2. The top sends the next
``weight_valid`` no sooner than 2n cycles after the previous one, and never
for a slot whose ``setup_done`` has not arrived.

7.5 Coefficient slot reuse
--------------------------

A coefficient slot is given to a new primitive while the last pixel of its
previous primitive may still be reading it. The overlap is safe because of
the following rules.

* A pixel keeps the qualifiers and live count that its slot holds in the
  cycle of its ``weight_valid``, for all of its 2n reads. A later setup
  command for the slot does not change them.
* Coefficient word k of a slot (local attribute k div 2, component pair
  k mod 2) is read k + 1 cycles after the edge that samples ``weight_valid``.
  Setup writes word k no sooner than 9 + 2k cycles after the edge that
  samples its ``setup_valid``, and later when it waits for a fence or a bank.
* The top samples no ``setup_valid`` for a slot earlier than 4 cycles after
  the last ``weight_valid`` of its previous primitive.

Every word is therefore read at least 12 cycles before setup overwrites it.

8 Arithmetic
============

8.1 Number rules
----------------

All interpolation arithmetic is FP32 with round to nearest, ties to even. A
denormal input is read as zero of the same sign, and a denormal result is
returned as zero of the same sign. A result that is NaN is the canonical
quiet NaN, 0x7FC00000, whatever the inputs' payloads. Infinities follow IEEE
754, so inf - inf and 0 x inf give NaN and 1/0 gives infinity with the sign
of the zero. A result is flushed after rounding to 24 significant bits with
an unbounded exponent (tininess after rounding, IEEE 754), so a value that
rounds to a magnitude of 2^-126 is kept and a smaller one becomes zero. An
exact zero sum of an addition or subtraction of sections 8.2 and 8.3 follows
IEEE 754 (x + (-x) = +0, (-0) + (-0) = -0), and the interpolated sum of
section 8.4 gives +0. A result that rounds to 2^128 or beyond is infinity.
These rules apply to interpolated attributes only. A flat attribute is never
computed.

8.2 Weights
-----------

For each pixel the weights are formed in the following order, each line
rounded once. The inputs are ``b1`` and ``b2`` of the pixel and ``inv_w0`` to
``inv_w2`` of its primitive.

.. code-block:: text

   t      = 1.0 - b1
   b0     = t - b2
   p0     = b0 * inv_w0
   p1     = b1 * inv_w1
   p2     = b2 * inv_w2
   s      = (p0 + p1) + p2        two additions, each rounded
   r      = 1.0 / s               correctly rounded
   persp_i = p1 * r
   persp_j = p2 * r
   lin_i   = b1                   unchanged
   lin_j   = b2                   unchanged

8.3 Coefficients
----------------

For a live attribute and component, with v0, v1 and v2 the words of
``slot0``, ``slot1`` and ``slot2``, setup stores the following values.

============== ================== ===================================
Qualifier      a0                 d1, d2
============== ================== ===================================
Interpolated   v0                 v1 - v0, v2 - v0 (each rounded)
Flat           v[provoking]       +0, +0
============== ================== ===================================

A word read for a slot that was never written since reset has an undefined
value.

8.4 Interpolation
-----------------

An interpolated component is a0 + i x d1 + j x d2, where (i, j) are the
perspective weights for a perspective attribute and the screen-space weights
for a noperspective one. A flat component is a0 unchanged. The interpolated
sum is formed as follows, after denormal inputs are read as zero.

1. If any of the five inputs (a0, d1, d2 and the selected pair of weights) is
   NaN, a product is inf x 0, or the infinite terms (a0 and
   the two products) do not all have one sign, the result is the canonical
   NaN. Otherwise, if any term is infinite, the result is that infinity.
2. Each finite term is exact: a0 = (-1)^s x M x 2^E with a 24-bit significand
   M, and each product has the 48-bit significand of the two significands'
   product, at the sum of their exponents. Its top bit position T is E + 23
   for a0 and E + 47 for a product. A zero term is left out.
3. With H the largest T of the nonzero terms, each term's magnitude is
   truncated to a multiple of 2^(H - 52), and the three signed values are
   added exactly.
4. The sum is rounded once to FP32. A sum of exactly zero gives +0, and a
   result beyond the FP32 range gives infinity of the sum's sign.

In every case the error stays within one unit in the last place of the exact
result, except where cancellation leaves a result that rests on bits
truncated in step 3, of a0 or of a product.

9 Ordering and Hazards
======================

9.1 Rules
---------

The following rules state the outcome wherever two requests meet on one
address or resource. The order of acceptance is the order of the edges at
which transfers happen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write accepted before a primitive, to one of its slots
     - The primitive sees the write.
   * - A write and a primitive accepted on the same edge
     - The write is ordered first, and the primitive sees it.
   * - A write to a slot of a primitive accepted before it and not yet
       read by setup in all four partitions
     - The write is held (``vtx_ready`` low) until that primitive's setup has
       read the slot, so the primitive sees the old value. Later writes wait
       behind it in order.
   * - Two writes to one attribute of one slot
     - The later write wins for every primitive accepted after it.
   * - Two or three slots of a primitive in one bank, or equal slots
     - Reads are serialized and the result is unchanged.
   * - A configuration packet between primitives
     - It applies to later primitives only, so pixels of earlier primitives
       keep their qualifiers and live count.
   * - A pixel accepted before its primitive
     - It waits for its primitive and its setup.
   * - Setup writing a coefficient slot that pixels read
     - A coefficient slot is reused only after all four partitions have
       finished its setup and its last pixel or empty packet has been
       dispatched. That pixel may still be reading the slot when the next
       setup starts, and it keeps its own qualifiers, live count and
       coefficients (section 7.5).
   * - Results without credits
     - A pixel is dispatched only when credits for all its beats are
       reserved, so beats are never stalled inside the block.
   * - Writes to slots that no pending primitive uses, and pixels
     - Independent. Their relative timing is free and does not change any
       result.

9.2 Write fences
----------------

For each partition the top keeps, in order, the writes that it has sent and
whose credits have not yet returned, at most eight. A setup command carries
the count of the newest such write to one of its three slots, with ``fenced``
set, or ``fenced`` clear when none of its slots has a write outstanding. A
write whose credit has returned is in the bank and is never waited for, so a
slot that is written once and used for a long time, such as the hub of a fan,
never holds a stale count.

The fence of a primitive covers exactly the writes accepted before it or on
its own edge. The top takes no primitive from its input register while a
write accepted on an earlier edge or on the same edge has not yet been sent
to its partition, so such a write is waited for even while it waits for a
write credit in the top. A write accepted on a later edge is never in the
fence. When it goes to a slot of the primitive it is held by the rule of
section 9.1 instead, and a fence that counted it would leave the write and
the setup waiting for each other.

10 Reset
========

``rst_n`` is sampled on every rising edge. Let edge n be the first edge that
samples it low and edge m the first that samples it high again.

* From the cycle after edge n, every ready and ``res_valid`` are low, and they
  stay low until the block leaves reset.
* The credit counter is cleared from the port register of ``rst_n`` and
  counts every ``res_credit`` pulse sampled from edge m on. Pulses sampled
  from edge n to edge m - 1 are not counted.
* Every register of both levels is reset at edges n + 3 to m + 2, so the block
  leaves reset at edge m + 3, whatever the length of the pulse. Readies can
  rise from that edge.
* Every transfer accepted at or before edge n, every primitive, write and
  pixel in flight, and every result not yet sent is discarded. The
  configuration returns to its reset value, the primitive number to 0, and
  the vertex banks keep their contents, which count as never written.
* After a reset of this block alone, the register file announces each free
  entry once with a ``res_credit`` pulse, from edge m on.

11 Modes
========

In functional mode ``scan_en`` is held low. In scan shift mode ``scan_en`` is
held high and the clock runs at 100 MHz. Each top chain runs from
``scan_in[k]`` through a segment of top flip-flops and one partition chain to
``scan_out[k]``. The chains are stitched in the netlist, so the RTL drives
``scan_out`` low.
