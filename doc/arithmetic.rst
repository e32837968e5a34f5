Arithmetic
==========

Every result of Montargis-ICP is defined below in integer arithmetic, so that the RTL and the reference model agree
bit for bit. Widths are those of the exact values. All products are exact.

Notation
--------

==================  ==================================================================================
operation           definition
==================  ==================================================================================
``asr(x, s)``       floor(x / 2^s), an arithmetic shift right
``rhu(x, s)``       floor((x + 2^(s-1)) / 2^s) for s > 0, and x for s = 0 (round half up)
``rhe(x, s)``       x / 2^s rounded to the nearest integer, ties to the even one; x for s = 0
``sat(x, b)``       x limited to -2^(b-1) .. 2^(b-1) - 1
``narrow(x, s)``    sat(rhe(x, s), 16)
==================  ==================================================================================

For ``rhe``: let q = asr(x, s) and r = x - q 2^s. The result is q + 1 when r > 2^(s-1), or when r = 2^(s-1) and q is
odd, and q otherwise.

Register fields are named as in :doc:`interface`. R is the 3 x 3 rotation r_ij (Q1.16), t the translation, p the
source point, n the source normal and I_src its intensity.

Transform
---------

For i in x, y, z::

    p'_i = rhu(r_i0 p_x + r_i1 p_y + r_i2 p_z, 16) + t_i        signed, fits 25 bits
    n'_i = sat(rhu(r_i0 n_x + r_i1 n_y + r_i2 n_z, 16), 16)      signed Q1.14

Reciprocal of depth
-------------------

Let z = p'_z. The point is outside the depth range, and rejected, unless 256 <= z < 2^23. Inside the range:

1. e = floor(log2 z), from 8 to 22, and m = z 2^(23 - e), so 2^23 <= m < 2^24.
2. Seed from a 64-entry table: i = asr(m, 17) mod 64 and Y = T[i], with
   T[i] = floor((floor(2^32 / (129 + 2 i)) + 1) / 2).
3. Two Newton steps, each::

       d = asr(m Y, 23)
       c = 2^25 - d
       Y = asr(Y c, 24)

The result Yr is the Y after the second step. It approximates 2^47 / m, so 1/z is about Yr 2^-(24 + e). Over the
whole range Yr lies within 1.04 of 2^47 / m and below 2^24, and c lies within 2^17 of 2^24 in both steps, so Y needs
24 bits and c 25 bits.

Projection
----------

::

    xn = sat(asr(p'_x Yr, 8 + e), 20)        x'/z' in Q3.16
    yn = sat(asr(p'_y Yr, 8 + e), 20)
    u  = asr(FX xn, 12) + CX                 pixels, 8 fraction bits
    v  = asr(FY yn, 12) + CY
    u0 = asr(u, 8),  fu = u - 256 u0         fu from 0 to 255
    v0 = asr(v, 8),  fv = v - 256 v0

The window is the 2 x 2 pixels (u0, v0), (u0 + 1, v0), (u0, v0 + 1) and (u0 + 1, v0 + 1). Its acceptance is given by
the band rules in :doc:`interface`.

Sampling
--------

The four pixels c00 = (u0, v0), c10 = (u0 + 1, v0), c01 = (u0, v0 + 1) and c11 = (u0 + 1, v0 + 1) get the weights::

    w00 = (256 - fu)(256 - fv)    w10 = fu (256 - fv)    w01 = (256 - fu) fv    w11 = fu fv

Each of the seven channels (depth, three normal components, intensity, gx, gy) is interpolated as::

    S   = w00 c00 + w10 c10 + w01 c01 + w11 c11
    val = asr(S + 2^15, 16)

which gives z_t, n_t, I_t, gx_t and gy_t in the pixel's own formats. The weights sum to 2^16, so val stays in the
channel's range. The implementation may compute S in any order, since it is exact.

Gates
-----

::

    depth_ok  = the four depths are all non-zero, and |z_t - p'_z| <= DEPTH_GATE
    normal_ok = n'_x n_t,x + n'_y n_t,y + n'_z n_t,z >= NORMAL_GATE 2^14
    geo_in    = depth_ok and normal_ok
    pho_in    = geo_in and |I_t - I_src| <= INTENSITY_GATE

A point that is invalid or rejected has geo_in = pho_in = 0.

Rows
----

Each accepted point gives two augmented rows of seven entries: three for rotation, three for translation and the
residual. The translation entries are multiplied by 2^13 before narrowing, so that one shift keeps enough bits in
both parts of a row. The solved translation therefore comes out in units of 2^13 x 1/16 mm (512 mm), and the
rotation in radians.

Geometric row, along the summed normal n = n' + n_t (each component signed 17 bits)::

    g0 = p'_y n_z - p'_z n_y
    g1 = p'_z n_x - p'_x n_z
    g2 = p'_x n_y - p'_y n_x
    g3 = n_x 2^13
    g4 = n_y 2^13
    g5 = n_z 2^13
    md = asr(xn n_x + yn n_y + n_z 2^16, 16)
    g6 = (p'_z - z_t) md

g6 is (p' - q) . n, where q is the target point at depth z_t on the ray through p'. Its unit is 1/16 mm times Q1.14,
the same as g0 to g2.

Photometric row, from the gradient and the projection::

    Gx = gx_t FX                   Gy = gy_t FY            (8 fraction bits)
    a  = asr(xn yn, 16)
    bx = asr(xn xn, 16) + 2^16     by = asr(yn yn, 16) + 2^16
    h0 = -asr(Gx a + Gy by, 16)
    h1 = asr(Gx bx + Gy a, 16)
    h2 = asr(Gy xn - Gx yn, 16)
    h3 = asr(Gx Yr, 11 + e)
    h4 = asr(Gy Yr, 11 + e)
    h5 = -asr(asr(Gx xn + Gy yn, 16) Yr, 11 + e)
    h6 = (I_t - I_src) 2^8

h3 to h5 are the gradient with respect to translation, Gx/z' and so on, times 2^13. The unit of the whole row is one
intensity step with 8 fraction bits.

Narrowing::

    a_k = narrow(g_k, SHIFT_GEO)     b_k = narrow(h_k, SHIFT_PHO)      k = 0 .. 6

Weights::

    w_geo = WEIGHT_GEO if geo_in else 0
    w_pho = WEIGHT_PHO if pho_in else 0

Accumulation
------------

Entry e of the result holds the pair (i, j) of the upper triangle, 0 <= i <= j <= 6, numbered row by row:
e = i (13 - i) / 2 + j. So entries 0 to 6 are (0, 0) to (0, 6), entry 7 is (1, 1) and entry 27 is (6, 6). Entries
with j = 6 and i < 6 form the right-hand side, and entry 27 is the weighted squared residual.

For every slot, in the order the source words arrived, each entry takes two additions modulo 2^64, first the
geometric and then the photometric product::

    A_e = (A_e + w_geo a_i a_j) mod 2^64
    A_e = (A_e + w_pho b_i b_j) mod 2^64

Each product is exact (48 bits signed). A_e is read as a signed 64-bit number. ``OVERFLOW`` bit e is set when either
addition to entry e overflowed as a signed 64-bit addition (both operands of one sign, the sum of the other), and
stays set until the next START.

No entry can wrap in a frame of at most 65,537 geometric inliers, at any weight and shift: each addition is at most
65,535 x 2^30 in size, and 2 x 65,537 of them stay below 2^63. With 65,538 inliers whose rows all narrow to -32768
at both weights 65,535, every entry wraps, and a full 320 x 240 frame can wrap.

Counters, each 32 bits, cleared at START and wrapping modulo 2^32::

    INLIERS_GEO  += geo_in
    INLIERS_PHO  += pho_in
    REJECTS      += 1 for each valid point outside the depth range or rejected by the band rules
