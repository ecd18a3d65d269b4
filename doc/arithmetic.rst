Arithmetic
==========

Pixel values and shadow texels are defined bit for bit here. The reference model
(``model/vre_model.py``) follows this text, and the testbenches compare the RTL with it.
Shifts written ``>>`` on signed values are arithmetic (they round toward minus
infinity). ``clamp(v, lo, hi)`` limits ``v`` to the closed range.

Rays
----

A frame renders ``TILES`` super-tiles of 32 x 32 pixels. Pixel ``(u, v)`` has the ray
origin

``P = ORIGIN + u PIXEL_U + v PIXEL_V``

in signed Q12.12 voxel units, computed exactly (the sum fits in 24 bits for every legal
view). Within super-tile ``(tx, ty)``, core ``q`` owns ``u = 32 tx + 2 i + (q & 1)`` and
``v = 32 ty + 2 j + (q >> 1)`` for ray ``r = 16 j + i``.

Sample ``k`` of a ray lies at

``p16(k) = (P << 4) + k S``

in Q.16, with ``S = STEP`` (signed Q2.16). It is taken to Q12.12 and clamped into the
volume, on each axis:

``q = clamp(p16(k) >> 4, 0, 255 x 4096 - 1)``

Entry and exit
~~~~~~~~~~~~~~

A ray takes the samples ``k_in`` to ``k_out`` inclusive, found on each axis from the
reciprocal ``RECIP`` (``m``, ``e``). With ``HI = 255 x 4096 - 1``:

- Where ``m`` is 0 (the ray is parallel to the axis), the axis imposes nothing if
  ``0 <= P <= HI`` on it, and the ray misses the volume otherwise.
- Otherwise let ``d_in = -P`` and ``d_out = HI - P`` where ``S`` is positive on the axis,
  and ``d_in = P - HI`` and ``d_out = P`` where it is negative (all in Q12.12).
  With ``t(d) = (d m 2^e) >> 11`` (steps, Q.12, for ``d >= 0``):

  - ``k_in_axis = 0`` if ``d_in <= 0``, else ``(t(d_in) + 4095) >> 12``
  - the ray misses if ``d_out < 0``, else ``k_out_axis = t(d_out) >> 12``

``k_in`` is the largest ``k_in_axis`` and ``k_out`` the smallest of ``steps - 1`` and the
``k_out_axis``, each limited to 1023. The ray misses the volume where an axis says so
or where ``k_in > k_out``. A missed ray takes no sample.

The estimate can be a step early or late at a face. Such a sample lies on the face,
because of the clamp, and is taken like any other.

Cells and bricks
~~~~~~~~~~~~~~~~

On each axis the echo cell is ``c = q >> 12`` (0 to 254) with the fraction
``f = q[11:6]`` (six bits). The brick is ``n = c / 14`` (integer division, 0 to 18) and
the brick-local cell ``l = c - 14 n`` (0 to 13).

The shadow position is ``sq = min(q >> 1, 127 x 4096 - 1)``, with cell
``cs = sq >> 12`` (0 to 126), fraction ``fs = sq[11:6]`` and local cell
``ls = cs - 7 n`` (0 to 6), where ``n`` is the same brick index (``cs / 7 = c / 14`` for
every ``c``).

A sample belongs to the brick ``(n_x, n_y, n_z)``. Every sample of a ray belongs to
exactly one brick, and a ray meets its bricks in the order in which the dispatcher
sends them.

Trilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~~

``lerp(a, b, f) = a + (((b - a) f) >> 6)`` for 8-bit ``a`` and ``b`` and a 6-bit ``f``.

The echo value takes the voxels at ``(c_x + dx, c_y + dy, c_z + dz)`` for ``dx, dy, dz``
in {0, 1}. It interpolates along x first, then y, then z:

| ``e_yz = lerp(v(0, dy, dz), v(1, dy, dz), f_x)`` for the four ``(dy, dz)``
| ``e_z = lerp(e_0z, e_1z, f_y)`` for both ``dz``
| ``e = lerp(e_0, e_1, f_z)``

The shadow value ``s`` is found in the same way from the shadow texels at
``cs + d`` with the fractions ``fs``.

Classification and shading
~~~~~~~~~~~~~~~~~~~~~~~~~~

| ``alpha = clamp(((e - lo) slope) >> 4, 0, 255)`` (``OPACITY``)
| ``col = C0 + (((C1 - C0) e) >> 8)`` per channel (``COLOUR_LO``, ``COLOUR_HI``)
| ``light = min(255, ambient + ((diffuse s) >> 8))`` (``LIGHT``)
| ``lit = (col light) >> 8`` per channel

Compositing
~~~~~~~~~~~

Each ray starts with transmittance ``T = 65535`` and colour ``C = 0`` (16 bits per
channel). Its samples are taken in order of ``k``. For each, when ``T >= TERMINATE``:

| ``ta = (T alpha) >> 8``
| ``C = C + ((ta lit) >> 8)`` per channel
| ``T = T - ta``

and the sample counts in ``PERF_SAMPLES``. When ``T < TERMINATE`` the ray stops, and
its later samples are neither taken nor counted.

Pixel
~~~~~

With ``BG = BACKGROUND``, each colour channel is
``min(255, (C + ((T BG) >> 8) + 128) >> 8)``, and alpha is ``255 - (T >> 8)``. A ray that
missed the volume keeps its initial ``T`` and ``C``.

Brick walk
----------

For each super-tile the dispatcher walks the slabs of the major axis ``a`` (bricks
``n_a`` 0 to 18) in the direction of ``STEP_a``. In each slab it walks ``n_b`` in the
direction of ``STEP_b`` and, inside that, ``n_c`` in the direction of ``STEP_c`` (a zero
step counts as positive). It sends every brick whose cell box, widened by ``MARGIN`` on
``b`` and ``c``, meets the footprint of at least one core in that slab, with the mask of
those cores.

A core's footprint in a slab is the range of ``P_b + RATIO_B d`` (and the same on
``c``) over the core's 256 rays and over the distances ``d`` from the entry face to the
slab's two faces along ``a`` (Q12.12, ``(RATIO_B d) >> 16``). A slab whose near face lies
further from the entry face than ``(((steps - 1) |STEP_a|) >> 4) + MARGIN`` holds no
sample and is skipped. The brick's cell box on ``b`` is ``[14 n_b, 14 n_b + 14]``.
The footprint holds every sample that a core can take in the brick, so no ray is left
without a brick. A brick may reach a core that has no sample in it; the core then frees
it at once.

An echo brick holds voxels ``14 n`` to ``14 n + 15`` on each axis and a shadow brick
texels ``7 n`` to ``7 n + 7``, both cut at the volume's edge (255 and 127). The rows are
read at their addresses in memory, so a row needs two beats where it crosses a 32-byte
boundary.

Propagation
-----------

A refresh lights the shadow volume slice by slice from ``first`` to ``last``
(``REFRESH``), stepping by +1 or -1. On light axis z the slice is ``z_s`` and its rows
are ``y_s``; on axis y the slice is ``y_s`` and its rows are ``z_s``. Rows are worked in
ascending order and, within a row, texels ``x`` in ascending order, ``LANES`` at a time.

For texel (x, row, slice) with echo coordinates ``(x_s, y_s, z_s)``:

| ``sum`` is the sum of the echo voxels ``(2 x_s + i, 2 y_s + j, 2 z_s + k)`` for
  ``i, j, k`` in {0, 1}
| ``m = sum >> 3``
| ``o = clamp(((m - lo) slope) >> 4, 0, 255)`` (``REFRESH_OPACITY``)

``prev(x, row)`` is the texel of the previous slice, with ``x`` and ``row`` clamped to
0 to 127, or 255 everywhere for the first slice. With the ``BLUR`` weights:

| ``cen = prev(x, row)``
| ``edge = prev(x - 1, row) + prev(x + 1, row) + prev(x, row - 1) + prev(x, row + 1)``
| ``corner = prev(x - 1, row - 1) + prev(x + 1, row - 1) + prev(x - 1, row + 1) + prev(x + 1, row + 1)``
| ``blur = min(255, (w_c cen + w_e edge + w_k corner + 128) >> 8)``
| ``texel = (blur (256 - o)) >> 8``

The weights should sum to 256 (``w_c + 4 w_e + 4 w_k``), so that an empty volume keeps
its light.

Each row of 128 texels is written to memory as one burst of four beats, texel ``x`` in
byte ``x``.

Slice pair
~~~~~~~~~~

The four 256 x 256 macros form two pairs. Slice number ``i`` of the refresh (0 for
``first``) is written to pair ``i mod 2``; within the pair, even rows go to the first
macro and odd rows to the second, at word ``4 (row >> 1) + (x >> 5)``, texel ``x`` in
bits ``8 (x mod 32) + 7`` to ``8 (x mod 32)``. A word of 32 texels is written whole.

Read schedule: the texels of row ``row``, word ``w``, need the previous slice's rows
``row - 1``, ``row`` and ``row + 1`` (clamped) at the words ``w - 1`` to ``w + 1`` that
exist. Just before the last group of ``LANES`` texels of word ``w``, the unit reads the
three previous-slice words that hold the texels to the right of that group: word
``w + 1`` of the three rows, or word ``w`` itself when ``w`` is the row's last word.
Word ``w`` of the current slice is written at most 9 cycles after the last of these
reads.

Refresh time
~~~~~~~~~~~~

A slice takes 128 x 128 / ``LANES`` cycles at every ``LANES`` while the echo reads keep
up. Two lanes keep up also on the memory of :doc:`specification` (Memory latency), and
four lanes when the memory returns an R beat in every cycle. Each texel needs eight
echo bytes, so four lanes need 32 bytes a cycle of reads and 4 of writes. With R beats
on 85% of the cycles a slice then takes at least 4,819 cycles, and an LPDDR5X-8533 x32
channel, which moves 32 bytes a cycle in all, bounds a refresh at four lanes to at
least 589,824 cycles. Brick reads go first, so rendering during a refresh slows the
refresh, not the frame.
