The scalar slot computes reciprocal, reciprocal square root, exp2, log2,
sine and cosine by a coefficient table and a quadratic, as the document
"Design of a vertex shader processor based on very long instruction word"
(Microelectronics and Computer, 2018), section 3.1, describes. The hardware
looks up three coefficients and evaluates the quadratic. Range reduction
that the hardware does not do is left to the program, so sine and cosine
take angles in [-pi, pi]. The slot also converts between float and integer
and copies bits.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - code
     - name
     - result
   * - 0
     - NOP
     - no write
   * - 1
     - RCP
     - 1/x
   * - 2
     - RSQ
     - 1/sqrt(x)
   * - 3
     - EX2
     - 2^x
   * - 4
     - LG2
     - log2(x)
   * - 5
     - SIN
     - sin(x), x in radians
   * - 6
     - COS
     - cos(x), x in radians
   * - 7
     - F2I
     - x converted to a signed 32-bit integer toward zero, saturating, as
       the integer's bit pattern
   * - 8
     - I2F
     - the operand's bits read as a signed 32-bit integer, converted to
       float with round to nearest even
   * - 9
     - MOV
     - the operand's bits, copied
   * - 10 to 15
     - reserved
     - as NOP

The slot is a pure datapath of four stages with no reset and no valid. The
result of the operation presented in the cycle after edge 1 appears from a
register in the cycle after edge 5, and a new operation can start every
cycle. NOP and the reserved codes give a result of zero, which the lane
does not write.

Operand and result rules
~~~~~~~~~~~~~~~~~~~~~~~~

The float rules are those of the vec4 slot, with one difference in rounding.

* A float operand with a biased exponent of 0 is a zero of its sign. I2F
  and MOV read raw bits.
* A table function's result is its fixed-point value truncated toward zero
  to 24 significant bits. The table coefficients are biased to centre this
  truncation where the result's binade is fixed. I2F rounds to nearest even.
* A float result below 2^-126 is a zero of its sign. A result of 2^128 or
  more is an infinity of its sign.
* Every NaN result is the canonical 0x7FC00000. MOV, SEL and the scalar
  MOV copy a NaN's bits.

In the definitions below, s, e and m are the sign, biased exponent and
fraction fields of the operand after flushing, and M = 2^23 + m is the
significand (M = 0 when e = 0). Every quantity is an integer, ``>>`` is a
shift toward minus infinity and ``floor`` rounds toward minus infinity.

Quadratic evaluation
~~~~~~~~~~~~~~~~~~~~

Every table function reduces its operand to a segment index i and a 17-bit
offset h inside that segment, reads the entry (C0, C1, C2) of its table at
i, and forms the exact integer sum

.. code-block:: text

   q = ((h >> 4) * (h >> 4)) >> 15                 11 bits
   S = C0 * 2^13 + C1 * h + C2 * q * 2^8          weight 2^-40

The offset stands for h / 2^17 of a segment and q for its square, cut to
11 bits. The fixed-point value is V = max(S, 0) >> (40 - F), with F
fraction bits, and the result is V * 2^(k - 127) packed as below, with a
scale k of its own for each function.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - coefficient
     - width
     - fraction bits
     - format
   * - C0
     - 28
     - 27
     - unsigned, in [0, 2)
   * - C1
     - 20
     - 23
     - two's complement
   * - C2
     - 12
     - 21
     - two's complement

Packing takes the sign, V (below 2^32) and k. With V = 0 the result is a
zero of the sign. Otherwise let p be the position of V's leading one (0 to
31). The exponent field is k + p and the fraction field is the 23 bits
below the leading one, with V shifted left when p is below 23. The bits
below those are dropped. An exponent field of 255 or more gives an
infinity and one of 0 or less a zero, both of the sign.

Functions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 8 14 14

   * - name
     - index i and offset h
     - table
     - F
     - scale k
     - sign
   * - RCP
     - i = m[22:17], h = m[16:0]
     - reciprocal
     - 30
     - 224 - e
     - s
   * - RSQ
     - i = 64 * (1 - e[0]) + m[22:17], h = m[16:0]
     - root
     - 30
     - 97 - ((e - 127) >> 1)
     - 0
   * - EX2
     - X = (s ? -M * 2^7 : M * 2^7) >> min(134 - e, 31), i = X[22:17],
       h = X[16:0]
     - exponential
     - 30
     - 97 + (X >> 23)
     - 0
   * - LG2
     - i = m[22:17], h = m[16:0]
     - logarithm
     - 25
     - 102
     - e < 127
   * - SIN
     - angle A as below, i = A[22:17], h = A[16:0]
     - sine
     - 30
     - 97
     - s
   * - COS
     - angle A as below, i = A[22:17], h = A[16:0]
     - cosine
     - 30
     - 97
     - reflected

RSQ takes the lower half of its table for an even unbiased exponent and the
upper half for an odd one. EX2's X is floor(x * 2^23) in a 32-bit two's
complement word, so its integer part X >> 23 sets the exponent and its low
23 bits the fraction.

LG2 adds the unbiased exponent E = e - 127 to the constant term, so that
S = (C0 + E * 2^27) * 2^13 + C1 * h + C2 * q * 2^8. For E < 0 the sum is
negated (S becomes -S) before V is taken, and the result is negative, so
V is the magnitude of E + log2(1.m) in both cases.

Sine and cosine work on the angle in radians with 22 fraction bits. With
R = M >> min(128 - e, 31), which is floor(abs(x) * 2^22), the angle is
reflected about pi/2 when R > 6588397:

.. code-block:: text

   reflected = R > 6588397
   A = reflected ? max(13176795 - R, 0) : R

13176795 is round(pi * 2^22) and 6588397 is half of it, rounded down. A is
then at most 6588397, so its index is at most 50. SIN(x) = sign(x) * S(A)
and COS(x) = (reflected ? -1 : 1) * C(A).

F2I gives the integer part of x toward zero, and I2F the nearest float to
its integer with ties to even. MOV copies the operand.

Special cases
~~~~~~~~~~~~~

These take precedence over the algorithm. An operand that no row names goes
through the algorithm above. Zero means a flushed operand of either sign.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - name
     - operand
     - result
   * - RCP
     - NaN
     - NaN
   * - RCP
     - infinity
     - zero of its sign
   * - RCP
     - zero
     - infinity of its sign
   * - RSQ
     - NaN, or negative and not zero
     - NaN
   * - RSQ
     - +infinity
     - +0
   * - RSQ
     - zero
     - +infinity
   * - EX2
     - NaN
     - NaN
   * - EX2
     - x >= 128, +infinity included
     - +infinity
   * - EX2
     - x <= -128, -infinity included
     - +0
   * - LG2
     - NaN, or negative and not zero
     - NaN
   * - LG2
     - +infinity
     - +infinity
   * - LG2
     - zero
     - -infinity
   * - SIN, COS
     - NaN, infinity or abs(x) >= 4
     - NaN
   * - F2I
     - NaN
     - 0
   * - F2I
     - x >= 2^31, +infinity included
     - 0x7FFFFFFF
   * - F2I
     - x <= -2^31, -infinity included
     - 0x80000000

The algorithm itself gives these exact results: RCP(2^n) = 2^-n and
RSQ(4^n) = 2^-n where the result is normal, EX2(n) = 2^n for every integer
n from -126 to 127, EX2(0) = 1, LG2(2^n) = n with LG2(1) = +0, SIN(+0) = +0,
SIN(-0) = -0 and COS(0) = 1. Operands with R >= 13176795, from just above
pi up to 4, give SIN a zero of the operand's sign and COS -1.0. EX2 flushes
to +0 below -126 and gives +infinity from 128 on.

Tables
~~~~~~

Each table covers t in [0, 1) in segments of 1/64, so entry i approximates
f((i + h / 2^17) / 64). The trigonometric tables run only to the largest
angle A.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - table
     - entries
     - f(t)
     - held exactly at t = 0
   * - reciprocal
     - 64
     - 1 / (1 + t)
     - 1
   * - root
     - 128
     - 1 / sqrt(1 + t), then 1 / sqrt(2 (1 + t))
     - 1, first half only
   * - exponential
     - 64
     - 2^t
     - 1
   * - logarithm
     - 64
     - log2(1 + t)
     - 0
   * - sine
     - 51
     - sin(2t), t = angle / 2
     - 0
   * - cosine
     - 51
     - cos(2t), t = angle / 2
     - 1

The 422 entries of 60 bits are generated by ``model/scalar_tables.py`` into
the table module ``scalar_table``. The reference model reads the same
coefficients from that script, and the script checks each table over every
offset of every segment. For each segment we take C2 near its minimax
value, search C1 for the least maximum error of the exact evaluation above,
and centre C0, with C0 fixed at the exact start value in segment 0. The
reciprocal and root tables aim half a unit in the last place (2^-25) above
the function, and the exponential table 2^-24, to centre the truncation.

Error bounds
~~~~~~~~~~~~

The bounds cover every operand in the domain. Relative errors are taken
against the exact value of the function at the float operand.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 16 32

   * - name
     - domain
     - kind
     - bound
     - worst found
   * - RCP
     - normal x, abs(x) <= 2^126
     - relative
     - 2^-21.99
     - 2^-21.996, every significand
   * - RSQ
     - normal x > 0
     - relative
     - 2^-22.7
     - 2^-22.71, every significand
   * - EX2
     - -126 <= x < 128
     - relative
     - 2^-22.0
     - 2^-22.25, sweep
   * - LG2
     - 0.5 <= x < 2
     - absolute
     - 2^-22.1
     - 2^-22.16, every significand
   * - LG2
     - other normal x > 0
     - relative
     - 2^-22.0
     - 2^-22.08, every significand of [2, 4)
   * - SIN, COS
     - -pi <= x <= pi
     - absolute
     - 2^-20.5
     - 2^-21.18, sweep

RCP and RSQ scale exactly by the exponent, so their bound is the table's
error after truncation, measured over every offset. EX2 adds to its table
error (2^-22.74) the cut of x to 23 fraction bits, at most ln 2 * 2^-23.
LG2's fixed-point value is within 2^-22.36 of abs(E + log2(1.m)) for every
E, and the truncation adds less than 2^-23 relative, so the relative bound
is reached next to 1, for E = 1 and E = -2. SIN and COS add to their table
error (2^-21.66) an angle error below 1.38 * 2^-22, from the cut of
abs(x) and the rounding of pi. Outside these domains the result is what
the algorithm gives.

``model/scalar.py`` holds the bit-exact model (``scalar_op``, one function
per operation) and the exact values, and its ``check_bounds`` holds every
function to its bound over a dense sweep of its domain with an 80-bit
reference.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - E1
     - unpack and flush, special cases, index and offset. EX2 and F2I
       share one arithmetic shift of the signed significand, sine and
       cosine shift and reflect the angle, and I2F takes the magnitude.
   * - E2
     - table lookup, the linear term C1 * h as radix-4 Booth rows reduced
       to carry-save form, the square q and its Booth digits, the negation
       of C2 for LG2 below one, and the F2I and I2F rounding
   * - E3
     - the C2 * q rows, the constant row and the linear rows reduced and
       added, and V taken
   * - E4
     - leading-one shift, exponent, packing and the result register

These choices keep each stage short. The sign extension of
the Booth rows is replaced by constant bits, and the constant left over is
folded into the top bits of the last square row. A negated LG2 sum is
formed as the sum of the inverted rows plus the row count. F2I shifts
toward minus infinity like EX2 and then adds one to a negative value that
lost bits, and I2F adds half a unit less one, plus the unit bit, at its
rounding place, so that the packer's truncation rounds to nearest even.
