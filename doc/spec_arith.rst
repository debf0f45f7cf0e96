Pair arithmetic
---------------

Each tile evaluates one CHARMM nonbonded pair per cycle in fixed point. The
streamed atom *i* meets the stationary atom *j*, and the tile computes the
scalar F/r of the pair and from it the force on *i*,

.. math::

   \mathbf{F}_i = \frac{F}{r}\,(\mathbf{x}_i - \mathbf{x}_j),

so a positive F/r is repulsive. The stationary atom receives the opposite
force. Every width, shift and rounding below is fixed by the bit-exact model
``nbe_arith`` in the model folder, and the RTL must match it bit for bit. This
section explains the choices. The ports and the records that carry the inputs
are given in "Naktong-NBE interface".

Number formats
~~~~~~~~~~~~~~

Qi.f is an unsigned number with *i* integer and *f* fraction bits. Magnitudes
travel unsigned and their signs separately, so that every product is an
unsigned truncated product.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
     - unit
   * - position x, y, z
     - 20
     - two's complement, 14 fraction bits
     - nm
   * - coordinate difference, before and after the periodic fold
     - 21
     - two's complement, 14 fraction bits
     - nm
   * - delta magnitude
     - 15
     - Q1.14
     - nm
   * - r\ :sup:`2`, ``RC2``, ``RON2``
     - 24
     - Q2.22
     - nm\ :sup:`2`
   * - normalized r\ :sup:`2` (m)
     - 24
     - Q2.22, in [1, 4)
     -
   * - seed y\ :sub:`0`
     - 16
     - Q0.16
     -
   * - m y\ :sub:`0`\ :sup:`2`, 3 − m y\ :sub:`0`\ :sup:`2`
     - 18
     - Q2.16
     -
   * - 1/√m
     - 17
     - Q1.16
     -
   * - 1/r
     - 20
     - Q4.16
     - nm\ :sup:`-1`
   * - 1/r\ :sup:`2`
     - 24
     - Q8.16
     - nm\ :sup:`-2`
   * - 1/r\ :sup:`3`
     - 28
     - Q12.16
     - nm\ :sup:`-3`
   * - R\ :sub:`min`/2 (LJ tables)
     - 14
     - Q0.14
     - nm
   * - √ε (LJ tables)
     - 14
     - Q2.12
     - (kJ/mol)\ :sup:`1/2`
   * - R\ :sub:`min` (NBFIX)
     - 11
     - Q1.10
     - nm
   * - ε (NBFIX)
     - 12
     - Q1.11
     - kJ/mol
   * - R\ :sub:`min` of the pair
     - 15
     - Q1.14
     - nm
   * - ε of the pair
     - 20
     - Q4.16
     - kJ/mol
   * - 12ε
     - 24
     - Q8.16
     - kJ/mol
   * - ``INV_ROFF``
     - 18
     - Q2.16
     - nm\ :sup:`-1`
   * - ``INV_ROFF2``
     - 18
     - Q2.16
     - nm\ :sup:`-2`
   * - t = R\ :sub:`min`/r and R\ :sub:`min`/r\ :sub:`off`
     - 19
     - Q1.18, saturating
     -
   * - t\ :sup:`2`
     - 20
     - Q2.18
     -
   * - h = t\ :sup:`3` and h\ :sub:`off`
     - 21
     - Q3.18
     -
   * - q = t\ :sup:`6` and q\ :sub:`off`
     - 24
     - Q6.18
     -
   * - ``K12``, ``KR``
     - 20
     - Q4.16
     -
   * - q (q − q\ :sub:`off`)
     - 26
     - Q12.14
     -
   * - h (h − h\ :sub:`off`)
     - 20
     - Q6.14
     -
   * - ``KR`` h (h − h\ :sub:`off`)
     - 24
     - Q10.14
     -
   * - LJ bracket
     - 26 and a sign
     - Q12.14
     -
   * - 12ε/r\ :sup:`2` and 12ε k\ :sub:`12`/r\ :sup:`2`
     - 28
     - Q16.12, the second saturating
     - kJ mol\ :sup:`-1` nm\ :sup:`-2`
   * - charge
     - 20
     - two's complement, 18 fraction bits
     - e
   * - charge magnitude
     - 19
     - Q1.18
     - e
   * - \|q\ :sub:`i` q\ :sub:`j`\|
     - 20
     - Q2.18
     - e\ :sup:`2`
   * - ``KC``, ``KC14``
     - 20
     - Q8.12
     - kJ mol\ :sup:`-1` nm e\ :sup:`-2`
   * - k\ :sub:`c` \|q\ :sub:`i` q\ :sub:`j`\|
     - 22
     - Q10.12
     - kJ mol\ :sup:`-1` nm
   * - 1 − r\ :sup:`2`/r\ :sub:`off`\ :sup:`2`
     - 17
     - Q1.16, clamped at 0
     -
   * - k\ :sub:`c` \|q\ :sub:`i` q\ :sub:`j`\| (1 − r\ :sup:`2`/r\ :sub:`off`\ :sup:`2`)
     - 22
     - Q10.12, saturating
     - kJ mol\ :sup:`-1` nm
   * - LJ, Coulomb and total \|F/r\|
     - 30 and a sign
     - 10 fraction bits, saturating
     - kJ mol\ :sup:`-1` nm\ :sup:`-2`
   * - force component
     - 32
     - two's complement, 10 fraction bits, wrapping
     - kJ mol\ :sup:`-1` nm\ :sup:`-1`

Truncated products
~~~~~~~~~~~~~~~~~~

Every product is an unsigned *a* × *b* of widths w\ :sub:`a` and w\ :sub:`b`
whose result is shifted right by *d* bits. The partial-product bit
a\ :sub:`k` b\ :sub:`l` lies in column *k* + *l*. We form the columns from
*c* = max(*d* − 6, 0) upward and leave out every column below *c*, which saves
their AND gates and their share of the adder tree. The six formed columns
below the output LSB are guard columns, so the carries into the kept result
are exact except for what the columns below *c* would have added.

In place of the missing columns we add a constant, which is the
constant-correction truncated multiplier of "FIR Filter Optimization and
Degrading Precision Arithmetic: A Review", section II-B. The constant is the
expected value of the bits left out, taking each bit as 1 with probability
1/4, plus half an output LSB for rounding. In every product of the tile *c* is
no larger than the narrower operand, so column *k* < *c* holds *k* + 1 bits
and

.. math::

   C = \left\lfloor \frac{1}{4}\sum_{k=0}^{c-1} (k+1)\,2^k \right\rfloor + 2^{d-1}
     = \left\lfloor \frac{(c-1)\,2^c + 1}{4} \right\rfloor + 2^{d-1},
   \qquad
   p = \left\lfloor \frac{\sum_{\text{columns} \ge c} + C}{2^d} \right\rfloor .

Three properties follow.

- The bits left out add up to between 0 and (*c* − 1)2\ :sup:`c` + 1, so they
  differ from the constant by about 3(*c* − 1)/256 output LSB at most. With
  the rounding the error stays below 0.5 + 3(*c* − 1)/256 LSB, or 0.68 LSB
  for the widest cut (*c* = 16). A run of five of the products with random
  and near-all-ones operands gave at most 0.57 LSB.
- For operands far below full scale most bits left out are zero, and the
  constant then biases the result by about (*c* − 1)/256 LSB, below 0.06 LSB.
- The first term of *C* is below 2\ :sup:`d−1` whenever *c* < 129, so a zero
  operand gives a zero product. A zero charge, a zero ε or a zero delta
  therefore contributes nothing.

.. list-table::
   :header-rows: 1

   * - product
     - widths
     - *d*
     - *c*
     - *C*
   * - squares of the three deltas
     - 15 × 15
     - 6
     - 0
     - 32
   * - y\ :sub:`0`\ :sup:`2`
     - 16 × 16
     - 16
     - 10
     - 35,072
   * - m y\ :sub:`0`\ :sup:`2`
     - 18 × 16
     - 16
     - 10
     - 35,072
   * - y\ :sub:`0` (3 − m y\ :sub:`0`\ :sup:`2`)/2
     - 16 × 18
     - 17
     - 11
     - 70,656
   * - 1/r\ :sup:`2`
     - 20 × 20
     - 16
     - 10
     - 35,072
   * - 1/r\ :sup:`3`
     - 24 × 20
     - 16
     - 10
     - 35,072
   * - ε = √ε\ :sub:`i` √ε\ :sub:`j`
     - 14 × 14
     - 8
     - 2
     - 129
   * - R\ :sub:`min`/r\ :sub:`off`
     - 15 × 18
     - 12
     - 6
     - 2,128
   * - t = R\ :sub:`min`/r
     - 15 × 20
     - 12
     - 6
     - 2,128
   * - t\ :sup:`2` and (R\ :sub:`min`/r\ :sub:`off`)\ :sup:`2`
     - 19 × 19
     - 18
     - 12
     - 142,336
   * - h and h\ :sub:`off`
     - 20 × 19
     - 18
     - 12
     - 142,336
   * - q and q\ :sub:`off`
     - 21 × 21
     - 18
     - 12
     - 142,336
   * - q (q − q\ :sub:`off`)
     - 24 × 24
     - 22
     - 16
     - 2,342,912
   * - h (h − h\ :sub:`off`)
     - 21 × 21
     - 22
     - 16
     - 2,342,912
   * - ``KR`` h (h − h\ :sub:`off`)
     - 20 × 20
     - 16
     - 10
     - 35,072
   * - 12ε/r\ :sup:`2`
     - 24 × 24
     - 20
     - 14
     - 577,536
   * - ``K12`` 12ε/r\ :sup:`2`
     - 28 × 20
     - 16
     - 10
     - 35,072
   * - LJ F/r
     - 28 × 26
     - 16
     - 10
     - 35,072
   * - \|q\ :sub:`i` q\ :sub:`j`\|
     - 19 × 19
     - 18
     - 12
     - 142,336
   * - k\ :sub:`c` \|q\ :sub:`i` q\ :sub:`j`\|
     - 20 × 20
     - 18
     - 12
     - 142,336
   * - r\ :sup:`2`/r\ :sub:`off`\ :sup:`2`
     - 24 × 18
     - 22
     - 16
     - 2,342,912
   * - Coulomb shift product
     - 22 × 17
     - 16
     - 10
     - 35,072
   * - Coulomb F/r
     - 22 × 28
     - 18
     - 12
     - 142,336
   * - the three force components
     - 30 × 15
     - 14
     - 8
     - 8,640

That is 31 products in a tile. The squares drop only six columns, so nothing
is cut and each square is rounded to nearest.

Deltas and the periodic wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each axis the tile subtracts the stationary coordinate from the streamed
one. With L the box register of that axis and *half* = ⌊L/2⌋, a difference
above *half* has L subtracted and one below −\ *half* has L added. Both
coordinates lie in [0, L), which the interface requires, so one fold gives the
minimum image in [−\ *half*, *half*]. The box is below 2\ :sup:`19` codes
(32 nm), so the difference fits 21 bits.

``RC2`` is below 4 nm\ :sup:`2`, so a pair can only be in range when every
folded delta is below 2 nm in magnitude. A delta of 2 nm or more sets a far
flag, and only the low 15 bits of each magnitude go on. Without the flag, a
delta of exactly 2 nm would alias to a magnitude of zero.

r² and the range tests
~~~~~~~~~~~~~~~~~~~~~~

Each square is formed in full and rounded from 2\ :sup:`-28` to 2\ :sup:`-22`
nm\ :sup:`2`, so r\ :sup:`2` is within 1.5 LSB (3.6 × 10\ :sup:`-7`
nm\ :sup:`2`) of the exact sum. The sum of three squares needs 26 bits. The
cutoff compare uses all 26, because the low 24 bits that go on alias when
r\ :sup:`2` reaches 4 nm\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - test
     - condition
   * - in range
     - no far flag and r\ :sup:`2` < ``RC2``
   * - switched
     - r\ :sup:`2` > ``RON2``
   * - zero distance
     - all three deltas are zero
   * - live
     - stationary atom valid, in range, not excluded, not zero distance, and
       not a member pair with the streamed index at or below the stationary
       index

The zero test looks at the deltas and not at r\ :sup:`2`, because a delta of
one LSB (6 × 10\ :sup:`-5` nm) already rounds r\ :sup:`2` to zero. A slot that
is not live gives a force of exactly zero.

With derived constants that agree with ``RC2``, the switched LJ bracket and
the Coulomb shift factor both round to zero one r\ :sup:`2` LSB inside the
cutoff, so at the boundary the compare decides no force value (test
``PairArithmetic.test_cutoff_boundary``). It matters for constants that do
not agree and for the aliased sums above. The tile test case lowers
``INV_ROFF`` and ``INV_ROFF2`` by 1% so that the compare shows in its pair
forces.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The tile normalizes r\ :sup:`2` by an even shift. With *z* the leading zeros
of the 24-bit r\ :sup:`2` and *e* = min(⌊*z*/2⌋, 11), the value
m = r\ :sup:`2` · 4\ :sup:`e` read as Q2.22 lies in [1, 4) for any nonzero
r\ :sup:`2`, and

.. math::

   \frac{1}{r} = \frac{2^{e}}{\sqrt{m}} .

A 64-entry table gives the seed y\ :sub:`0` ≈ 1/√m. Its first 32 entries split
[1, 2) evenly and are addressed by bits 21:17 of m when bit 23 is clear. The
other 32 split [2, 4) and are addressed by bits 22:18 when bit 23 is set. Each
entry holds round(2\ :sup:`16`/√(centre of its interval)). An interval's
half-width is at most 1/64 of its lower end, so the seed error is at most
1/128 relative, about 0.78%.

One Newton step follows:

.. math::

   y_1 = \frac{y_0\,(3 - m\,y_0^2)}{2} .

Writing y\ :sub:`0` = (1 + ε)/√m gives
y\ :sub:`1` = (1 − 3ε\ :sup:`2`/2 − ε\ :sup:`3`/2)/√m, so the step leaves an
error of about −1.5ε\ :sup:`2`, at most −9.2 × 10\ :sup:`-5`, and always low.
m enters the step with its top 18 bits (Q2.16). The term 3 − m y\ :sub:`0`\ :sup:`2`
stays between 1.98 and 2.02, so 18 bits hold it, and the halving is one more
dropped column of the last product. Including the product roundings, the
relative error of 1/√m lies between −1.03 × 10\ :sup:`-4` and
+2.4 × 10\ :sup:`-5` in ``PairArithmetic.test_rsqrt_accuracy`` (the ends
and middle of every seed interval and a stride through the rest). A sweep of
all 2\ :sup:`23` values of m, run once, gave −1.047 × 10\ :sup:`-4` to
+2.97 × 10\ :sup:`-5`.

The result is shifted left by *e* and saturates at 2\ :sup:`20` − 1, just
below 16 nm\ :sup:`-1`. Saturation starts below r = 0.0625 nm
(r\ :sup:`2` < 2\ :sup:`14` codes). r\ :sup:`2` = 0 takes *e* = 11 and
saturates as well. 1/r\ :sup:`2` and 1/r\ :sup:`3` follow as products.

Pair class and NBFIX
~~~~~~~~~~~~~~~~~~~~

The class comes from the streamed atom's mask and the index difference
*o* = *j* − *i*. For *o* in −32 to −1 the entry is *k* = *o* + 32, for *o* in
1 to 32 it is *k* = *o* + 31, and any other difference is a normal pair. The
selection needs only the two indices, so it runs beside the distance stages.

.. list-table::
   :header-rows: 1

   * - class
     - LJ parameters
     - Coulomb constant
     - NBFIX searched
   * - 0, normal
     - LJ tables
     - ``KC``
     - yes
   * - 1, 1-4 pair
     - LJ 1-4 tables
     - ``KC14``
     - no
   * - 2 and 3, excluded
     - none, the slot is not live
     -
     -

The pair's parameters follow the CHARMM combination rules,
R\ :sub:`min` = R\ :sub:`min,i`/2 + R\ :sub:`min,j`/2 (an exact 15-bit sum)
and ε = √ε\ :sub:`i` √ε\ :sub:`j`. For a normal pair the streamed atom's
NBFIX row is searched for a valid entry whose partner type equals the
stationary type, and the lowest such entry replaces both values. Its
R\ :sub:`min` is shifted left by 4 and its ε by 5 into the pair formats, which
is exact. 12ε is formed as 8ε + 4ε, also exact.

Lennard-Jones with force switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CHARMM's force switching (``vfswitch``) keeps the plain force up to
r\ :sub:`on` and above it uses the potential

.. math::

   V = \varepsilon R_{min}^{12}\, k_{12} \left(r^{-6} - r_{off}^{-6}\right)^2
     - 2\varepsilon R_{min}^{6}\, k_{6} \left(r^{-3} - r_{off}^{-3}\right)^2,
   \qquad
   k_{12} = \frac{r_{off}^6}{r_{off}^6 - r_{on}^6},\quad
   k_{6} = \frac{r_{off}^3}{r_{off}^3 - r_{on}^3} .

Its derivative, with t = R\ :sub:`min`/r, h = t\ :sup:`3`, q = t\ :sup:`6` and
the same powers of R\ :sub:`min`/r\ :sub:`off` for h\ :sub:`off` and
q\ :sub:`off`, gives

.. math::

   \frac{F}{r} = \frac{12\varepsilon\, k_{12}}{r^2}
     \left[ q\,(q - q_{off}) - \frac{k_6}{k_{12}}\, h\,(h - h_{off}) \right] .

The host writes k\ :sub:`12` as ``K12`` and k\ :sub:`6`/k\ :sub:`12` as ``KR``.
The latter simplifies to 1 + (r\ :sub:`on`/r\ :sub:`off`)\ :sup:`3`, which lies
in [1, 2). For r\ :sub:`on` = 1.0 nm and r\ :sub:`off` = 1.2 nm, ``K12`` is
1.5035 and ``KR`` 1.5787. Up to ``RON2`` the tile uses k\ :sub:`12` = 1,
``KR`` = 1 and zero offsets, which is the plain force
12ε/r\ :sup:`2` (q\ :sup:`2` − h\ :sup:`2`). At r = r\ :sub:`on` both forms
agree, since k\ :sub:`12` q (q − q\ :sub:`off`) = q\ :sup:`2` there.

q − q\ :sub:`off` and h − h\ :sub:`off` are clamped at zero, because just
inside r\ :sub:`off` rounding can leave q a little below q\ :sub:`off`. The
bracket keeps its sign, and its magnitude cannot exceed 26 bits because
q (q − q\ :sub:`off`) < 2\ :sup:`12`. The prefactor is formed as 12ε times
1/r\ :sup:`2` and then times ``K12``.

Coulomb with force shifting
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CHARMM's force shifting (``fshift``) uses
V = k\ :sub:`c` q\ :sub:`i` q\ :sub:`j` (1 − r/r\ :sub:`off`)\ :sup:`2`/r,
whose force is k\ :sub:`c` q\ :sub:`i` q\ :sub:`j` (1/r\ :sup:`2` −
1/r\ :sub:`off`\ :sup:`2`), so

.. math::

   \frac{F}{r} = \frac{k_c\, q_i q_j}{r^3}\left(1 - \frac{r^2}{r_{off}^2}\right) .

The tile multiplies the charge magnitudes, then ``KC`` (or ``KC14`` for a 1-4
pair, the Coulomb constant times the 1-4 scale), then the shift factor
1 − r\ :sup:`2` · ``INV_ROFF2`` clamped at zero, and last 1/r\ :sup:`3`. The
force is repulsive when both charges have the same sign. A zero charge has a
zero magnitude, so its sign does not matter.

F/r and the components
~~~~~~~~~~~~~~~~~~~~~~

The signed LJ and Coulomb terms are added and the magnitude of the sum
saturates at 30 bits. Each component is \|F/r\| · \|Δ\| shifted by 14, with the
sign negative when the signs of F/r and of the delta differ. The result is
below 2\ :sup:`31` codes, so a single pair never overflows its 32-bit
component. Sums of components over a group or a run wrap at 32 bits, which
makes them independent of order.

Saturation limits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - when it is reached
   * - 1/r
     - 16 nm\ :sup:`-1`
     - r < 0.0625 nm, well inside any repulsive wall
   * - Rmin/r
     - 2
     - r < R\ :sub:`min`/2, for example 0.177 nm for two water oxygens. The
       bracket is then held at 2\ :sup:`12` − 2\ :sup:`6` = 4032, a strong
       repulsion of the right sign but too small.
   * - R\ :sub:`min`/r\ :sub:`off`
     - 2
     - R\ :sub:`min` ≥ 2r\ :sub:`off`, which no force field has
   * - 12ε k\ :sub:`12`/r\ :sup:`2`
     - 65,536 kJ mol\ :sup:`-1` nm\ :sup:`-2`
     - r < 0.014 nm for ε = 1 kJ/mol
   * - k\ :sub:`c` \|q\ :sub:`i` q\ :sub:`j`\| (1 − r\ :sup:`2`/r\ :sub:`off`\ :sup:`2`)
     - 1,024 kJ mol\ :sup:`-1` nm
     - not reachable, since ``KC`` < 256 and \|q\ :sub:`i` q\ :sub:`j`\| < 4
   * - \|F/r\| (LJ, Coulomb and total)
     - 2\ :sup:`20` kJ mol\ :sup:`-1` nm\ :sup:`-2`
     - r < 0.051 nm for two unit charges. The LJ term comes near it only at
       the R\ :sub:`min`/r limit, where two water oxygens reach 0.94 of it.
   * - force component
     - 2\ :sup:`21` kJ mol\ :sup:`-1` nm\ :sup:`-1`
     - one pair stays below it, and sums wrap

The saturations keep the sign and the direction of the force, so two atoms
pushed far inside their repulsive wall still push apart. In molecular dynamics
at normal temperature no pair comes close to these distances.

Accuracy
~~~~~~~~

The model's tests compare each force component with a floating-point
evaluation of the CHARMM formulas above on the same encoded inputs (positions,
charges and table values), with the physical r\ :sub:`on`, r\ :sub:`off` and
Coulomb constant. A component may differ by 2 × 10\ :sup:`-3` of the sum of the
magnitudes of the r\ :sup:`-12`, r\ :sup:`-6` and Coulomb force terms,
projected on the axis, plus 4 LSB (0.004 kJ mol\ :sup:`-1` nm\ :sup:`-1`).

The bound follows from the 1/r error. The r\ :sup:`-12` term of F/r goes as
(1/r)\ :sup:`14`, so a relative error of −1.05 × 10\ :sup:`-4` in 1/r becomes
−1.5 × 10\ :sup:`-3` of that term, and the r\ :sup:`-6` and Coulomb terms get
8 and 3 times the 1/r error. The product roundings add a few LSB.

.. list-table::
   :header-rows: 1

   * - measured
     - test
     - result
   * - 1/√m against floating point
     - ``PairArithmetic.test_rsqrt_accuracy``
     - −1.03 × 10\ :sup:`-4` to +2.4 × 10\ :sup:`-5` relative
   * - 1,500 random pairs (normal, 1-4 and NBFIX, both sides of
       r\ :sub:`on`, R\ :sub:`min`/r below 2)
     - ``PairArithmetic.test_random_pairs_against_float``
     - worst error 1.04 × 10\ :sup:`-3` of the term sum beyond 4 LSB
   * - pairs at zero distance, at and one LSB inside ``RC2``, at ``RON2``
       and one LSB above, at both ends of the mask window, across each box
       face
     - ``PairArithmetic`` tests named for each case
     - within the bound, zero where the pair is not live
   * - total force on every atom of two small systems, from the sum of all
       records, against all pairs in floating point
     - ``Systems.test_members_total_force``, ``Systems.test_small_total_force``
     - within the summed bounds; all records add up to zero in every axis

A run of the same comparison over 20,000 random pairs gave a worst error of
1.14 × 10\ :sup:`-3` of the term sum, and the largest errors come from pairs
near R\ :sub:`min`/r = 1.7, where the r\ :sup:`-12` term dominates. The errors
are mostly a bias toward smaller forces, which comes from the Newton step.
