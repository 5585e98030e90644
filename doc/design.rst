Design
======

Arithmetic of the data path
---------------------------

Every operation below is exact in the model and in the RTL. Shifts are
arithmetic, and "round" adds half of the last kept bit before the shift
(nothing when the shift is zero).

Normalizer
~~~~~~~~~~

A sample with gain low and code 4095 is clipped. A sample with gain code
11 is in error. The normalized sample is

``y = code - PEDESTAL[channel][gain]`` (13 bits, signed)

and an error sample gives y = 0 with own gain high.

The window of crossing j holds the samples of crossings j-5 to j at
positions 0 to 5. Its peak is the sample with the lowest gain (low before
medium before high), and among those the largest code, and among equal
codes the lowest position. An error sample never wins against a legal one.
The peak gain is the gain of the peak sample. The window is clipped if any
of its samples is clipped, and in error if any of its samples is in error
or its link had a frame error in any of its six crossings.

Filter engine
~~~~~~~~~~~~~

For sample position i the coefficient address is {bank, 00, slot, peak
gain, own gain of sample i}, and the entry gives a_i and p_i (18 bits,
signed).

``SA = sum(a_i * y_i)`` and ``SP = sum(p_i * y_i)`` (34 bits, signed)

``A = sat20(round(SA >>> SHIFT_A[peak gain]))``

``P = sat16(round(SP >>> SHIFT_P[peak gain]))``

where satN clamps to the signed N-bit range. A is in the board's energy
unit (one count of a nominal high-gain channel).

Tower sums
~~~~~~~~~~

``T_k = sum(A_c)`` for c = 6k to 6k+5 (23 bits, signed)

``V_k = round(T_k >>> TOWER_SHIFT)``

The tower word is V_k clamped to 0 to 4095. Tower flag k is set if V_k
exceeds 4095 or a window of the tower is clipped.

Bank selection
~~~~~~~~~~~~~~

The reference crossing of window j is j-3, the crossing of position 2,
where the peak of a pulse is expected. The bunch counter BCID counts input
crossings and is zero in the crossing in which ``bcr`` is high. It wraps
at ``ORBIT_LENGTH``. The reference crossing's place in the orbit is

``r = (BCID(j) - 3 - BCID_OFFSET) mod ORBIT_LENGTH``

and ``PATTERN[r]`` says whether it is filled. A window is tagged with the
active bank. When ``BANK_REQUEST`` differs from the active bank, the
active bank changes at the first window whose reference crossing is empty
and follows a filled one, so every crossing of a train is filtered with
one bank.

Latency contract between units
------------------------------

``core_clk`` has three cycles per crossing, numbered by the crossing phase
0, 1 and 2. Core crossing c begins at the ``core_clk`` edge of phase 0
that follows the rising edge of crossing c at the ``bunch_clk`` pin by a
fixed offset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Crossings
     - Contract
   * - link receiver
     - 4
     - the eight words whose last bits arrive in crossing j are presented
       to the core from phase 0 of core crossing j+4, held for the three
       cycles of the crossing
   * - core and output link
     - 12
     - the tower word of window j leaves the output pins with its first
       bit in crossing j+16
