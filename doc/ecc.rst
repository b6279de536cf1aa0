Error-correcting codes
======================

The bank protects each 64-bit data word with two codes and each 32-bit tag
entry with a third. Every word write computes both word codes. A clean line is
read with the SEC-DED code alone, and a word whose SEC-DED check reports a
double error is read again and decoded with the BCH code, as is every word of
a weak line.

.. list-table::
   :header-rows: 1

   * - Code
     - Length
     - Corrects
     - Detects
     - Modules
   * - word SEC-DED, Hsiao
     - (72,64)
     - 1 bit
     - 2 bits
     - ``secded_enc``, ``secded_dec``
   * - word DEC-TED, shortened binary BCH with overall parity
     - (79,64)
     - 2 bits
     - 3 bits
     - ``bch_enc``, ``bch_lane``
   * - tag entry SEC-DED, Hsiao
     - (32,26)
     - 1 bit
     - 2 bits
     - ``tag_ecc``

All arithmetic is over GF(2), so a sum is an exclusive OR. Bit ``i`` of a
vector is its bit of weight 2^i.

Word SEC-DED code
-----------------

Check bit ``r`` (0 to 7) is the sum of the data bits ``i`` whose column has
bit ``r`` set. The column of data bit ``i`` is an 8-bit value of odd weight:

* for ``i`` from 0 to 55, the ``i``-th value (counting from 0) in ascending
  numeric order of the 56 values with exactly three bits set, so data bit 0
  has 0x07, data bit 1 has 0x0B and data bit 55 has 0xE0;
* for ``i`` from 56 to 63, 0x1F rotated left by ``i - 56`` within 8 bits
  (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F).

The column of check bit ``r`` is ``1 << r``. Every check bit covers 26 data
bits. The rows, as masks over ``data[63:0]``, are these.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Data mask
   * - 0
     - 0xF104_2258_44B1_2CB7
   * - 1
     - 0xE308_44A8_8952_555B
   * - 2
     - 0xC710_8931_1264_9A6D
   * - 3
     - 0x8F21_11C2_2388_E38E
   * - 4
     - 0x1F42_1E04_3C0F_03F0
   * - 5
     - 0x3E83_E007_C00F_FC00
   * - 6
     - 0x7CFC_0007_FFF0_0000
   * - 7
     - 0xF8FF_FFF8_0000_0000

In a 256-bit sector, word ``j`` (0 to 3) is ``data[64j+63:64j]`` of the data
macro and its check bits are ``[8j+7:8j]`` of the 32-bit row of the SEC-DED
macro.

``secded_dec`` forms the syndrome ``s``, the stored check bits plus the check
bits computed from the stored data. Its outcome depends on ``s`` alone.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - ``corrected``
     - ``single_error``
     - ``double_error``
   * - zero
     - data as read
     - 0
     - 0
   * - the column of data bit ``i``
     - data with bit ``i`` inverted
     - 1
     - 0
   * - the column of check bit ``r``
     - data as read
     - 1
     - 0
   * - any other value
     - data as read
     - 0
     - 1

Any two bit errors give an even, non-zero syndrome and so ``double_error``.
Note that ``double_error`` is also asserted for the odd syndromes that are
not columns (weight 5 outside the eight listed values, and weight 7), which
only three or more errors produce. With random patterns of three errors, about
56% give the syndrome of a single bit and are miscorrected with
``single_error``, and the rest give ``double_error``. About 0.8% of four-error
patterns give a zero syndrome and go undetected.

Word DEC-TED BCH code
---------------------

The field is GF(2^7) built from the primitive polynomial
``p(x) = x^7 + x^3 + 1`` (0x89), and alpha is a root of ``p(x)``. The code is
the binary BCH code of length 127 and designed distance 5, with generator

``g(x) = m1(x) m3(x) = x^14 + x^9 + x^8 + x^6 + x^5 + x^4 + x^2 + x + 1`` (0x4377),

where ``m1(x) = p(x)`` is the minimal polynomial of alpha and
``m3(x) = x^7 + x^3 + x^2 + x + 1`` (0x8F) that of alpha^3. It is shortened
to 78 positions and extended by an overall parity bit.

A word is the polynomial ``c(x)`` with coefficient ``c_j`` at position ``j``:

* positions 0 to 13 hold ``check[13:0]``, with ``c_j = check[j]``;
* positions 14 to 77 hold the data, with ``c_(14+i) = data[i]``.

``check[13:0]`` holds the coefficients of ``x^14 d(x) mod g(x)``, where
``d(x)`` is the sum of ``data[i] x^i``, so that ``g(x)`` divides ``c(x)``.
``check[14]`` is the sum of ``data[63:0]`` and ``check[13:0]``, so the 79
bits have even parity. As masks over ``data[63:0]``, the check bits are these.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Data mask
     - Check bit
     - Data mask
   * - 0
     - 0x2A2D_78A6_784E_E361
     - 8
     - 0xC1BE_09B1_A5C6_4A3D
   * - 1
     - 0x7E77_89EA_88D3_25A3
     - 9
     - 0xA951_6BC5_33C2_771B
   * - 2
     - 0xD6C2_6B73_69E8_A827
     - 10
     - 0x52A2_D78A_6784_EE36
   * - 3
     - 0xAD84_D6E6_D3D1_504E
     - 11
     - 0xA545_AF14_CF09_DC6C
   * - 4
     - 0x7124_D56B_DFEC_43FD
     - 12
     - 0x4A8B_5E29_9E13_B8D8
   * - 5
     - 0xC864_D271_C796_649B
     - 13
     - 0x9516_BC53_3C27_71B0
   * - 6
     - 0xBAE4_DC45_F762_2A57
     - 14
     - 0xE61B_2862_283A_5EDF
   * - 7
     - 0x75C9_B88B_EEC4_54AE
     -
     -

In a sector, word ``j`` keeps its 15 check bits at ``[15j+14:15j]`` of the
64-bit row of the BCH macro. Bits ``[63:60]`` are written as zero.

Decoding
~~~~~~~~

``bch_lane`` corrects exactly those received words that differ from a
codeword in one or two of the 79 bits, and reports every other non-codeword as
uncorrectable. A model can therefore decode by table: the 15-bit syndrome
(``check`` as read plus ``check`` recomputed from the data as read) of each of
the 3,160 patterns of one or two bit errors is distinct and non-zero.

.. list-table::
   :header-rows: 1

   * - Received word
     - ``out_data``
     - ``out_corrected``
     - ``out_uncorrectable``
   * - a codeword
     - data as read
     - 0
     - 0
   * - a codeword with one or two bits inverted
     - the codeword's data
     - 1
     - 0
   * - anything else
     - data as read
     - 0
     - 1

Three errors are always reported as uncorrectable. Four or more errors can
lie within two bits of another codeword and are then miscorrected with
``out_corrected`` set and wrong data. With random patterns this happens to
about 18% of words with four errors and under 1% of words with five, and an
even number of six or more errors can form a codeword and pass unflagged.

The lane computes the outcome algebraically. From the received polynomial
``r(x)`` over positions 0 to 77 it forms ``S1 = r(alpha)``,
``S3 = r(alpha^3)`` and ``P``, the sum of all 79 received bits. The error
locator is scaled by ``S1`` to avoid a field division:

``L(x) = S1 + S1^2 x + (S3 + S1^3) x^2``

Position ``j`` is a root when ``S1`` is non-zero and ``L(alpha^-j) = 0``, and
``n`` is the number of roots among positions 0 to 77.

.. list-table::
   :header-rows: 1

   * - ``S1``
     - ``S3 + S1^3``
     - ``P``
     - ``n``
     - Errors
     - Outcome
   * - 0
     - 0
     - 0
     - 0
     - none
     - no flag
   * - 0
     - 0
     - 1
     - 0
     - parity bit
     - corrected
   * - non-zero
     - 0
     - 1
     - 1
     - one, at the root
     - corrected
   * - non-zero
     - 0
     - 0
     - 1
     - one at the root, and the parity bit
     - corrected
   * - non-zero
     - non-zero
     - 0
     - 2
     - two, at the roots
     - corrected
   * - any other combination
     -
     -
     -
     - three or more
     - uncorrectable

A correction inverts the data bits at root positions 14 to 77. Roots at
positions 0 to 13 are check bits and leave the data unchanged.

Lane pipeline
~~~~~~~~~~~~~

The lane takes one word in every cycle and never stalls. A word presented with
``in_valid`` in cycle ``n`` leaves with ``out_valid`` in cycle ``n + 4``
(``BCH_LANE_LATENCY``), together with its ``in_tag``, which the lane carries
unchanged. Each stage's registers load only in a cycle in which that stage
receives a valid word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic ahead of the register
     - Registered
   * - 1
     - ``S1``, ``S3`` and ``P`` from the input word
     - syndromes, parity, data, tag
   * - 2
     - ``S1^2``, ``S1^3`` and the locator coefficients
     - ``S1``, ``S1^2``, ``S3 + S1^3``, parity, data, tag
   * - 3
     - Chien search, the locator evaluated at the 78 positions in parallel
     - 78 root flags, ``S1`` zero, ``S3 + S1^3`` zero, parity, data, tag
   * - 4
     - root count (none, one, two or more), outcome, data correction
     - ``out_data``, ``out_corrected``, ``out_uncorrectable``, ``out_tag``

``rst_n`` clears the four valid bits only, so words in flight are dropped, and
a word can be presented in the first cycle after reset. The outputs other than
``out_valid`` hold their value while ``out_valid`` is low, and are unknown
until the first word leaves after power-up.

Tag entry code
--------------

The entry holds 26 data bits (tag ``[20:0]``, valid0 ``[21]``, valid1
``[22]``, dirty ``[23]``, flag ``[25:24]``) and six check bits at
``[31:26]``, check bit ``r`` at entry bit ``26 + r``. The code is a Hsiao code
in which every 6-bit value of odd weight is a column exactly once. The column
of check bit ``r`` is ``1 << r``. The column of data bit ``i`` is

* for ``i`` from 0 to 19, the ``i``-th value in ascending order of the 20
  values with three bits set (0x07, 0x0B, 0x0D, 0x0E, 0x13 up to 0x38);
* for ``i`` from 20 to 25, the ``(i - 20)``-th value in ascending order of the
  six values with five bits set (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E).

.. list-table::
   :header-rows: 1

   * - Check bit
     - Mask over entry ``[25:0]``
   * - 0
     - 0x1F1_2CB7
   * - 1
     - 0x2F2_555B
   * - 2
     - 0x374_9A6D
   * - 3
     - 0x3B8_E38E
   * - 4
     - 0x3DF_03F0
   * - 5
     - 0x3EF_FC00

``tag_ecc`` encodes ``encode_data`` into ``encode_check`` and, independently,
decodes ``decode_entry``. Because every odd syndrome is a column, an odd
syndrome asserts ``decode_single`` and inverts the named data bit (none when
it names a check bit). An even, non-zero syndrome asserts ``decode_double``
and leaves ``decode_data`` equal to entry ``[25:0]``. A zero syndrome asserts
neither. Note that three errors in one entry always give an odd syndrome and
are miscorrected as a single error.

Verification
------------

The unit testbench (``tests/unit/run_ecc.sh``, about 30 s to build and 2 s to
run) checks every unit against its own model, built from the definitions
above: the columns by rule, ``g(x)`` from the minimal polynomials, encoding by
polynomial division and BCH decoding by syndrome table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Patterns
   * - ``secded_enc``, ``secded_dec``
     - walking ones, random clean words, every single and double error
       position, 20,000 random words with 3 to 8 errors
   * - ``tag_ecc``
     - walking ones, random clean entries, every single, double and triple
       error position
   * - ``bch_enc``
     - walking ones and 20,000 random words
   * - ``bch_lane``
     - every single, double and triple error position of the 79 bits, 4,000
       random words for each count from 4 to 8, random gaps between words,
       the latency of every word, held outputs, and a reset with three words
       in flight followed by a word in the first cycle after it

The testbench ends with a count of outcomes for each number of errors, from
which the miscorrection rates above are taken.
