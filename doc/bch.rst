BCH code
========

Every 1,024-byte sector of a log page is protected by a binary BCH code that corrects 24 bit errors. The encoder and
decoder RTL and the C++ model implement exactly the definitions on this page, so that every intermediate value of the
model can be compared with the RTL.

Field and code
--------------

=====================  ============================================================
Item                   Value
=====================  ============================================================
Field                  GF(2^14), primitive polynomial p(x) = x^14 + x^10 + x^6 + x + 1 (0x4443)
Primitive element      alpha, a root of p(x); field elements are 14-bit vectors in the polynomial basis
Correction capability  t = 24
Generator              g(x) = LCM of the minimal polynomials of alpha^1, alpha^3, ..., alpha^47, degree 336
Data                   k = 8,192 bits (1,024 bytes)
Codeword               n = 8,528 bits (1,066 bytes), shortened from 16,383
=====================  ============================================================

Bit order
---------

A codeword is a byte stream of 1,024 data bytes followed by 42 parity bytes. Bytes are sent most significant bit first.
Stream bit i (i = 0 for bit 7 of byte 0, up to 8,527 for bit 0 of byte 1,065) is the coefficient of x^(8527 - i), so
the first data bit has the highest degree. The codeword is c(x) = m(x) x^336 + (m(x) x^336 mod g(x)), and the first
parity bit is the coefficient of x^335.

Syndromes
---------

The decoder computes the 24 odd syndromes S_j = r(alpha^j), j = 1, 3, ..., 47, by Horner's rule over whole bytes.
For each received byte with bits b7 (first) to b0, S_j becomes S_j alpha^(8j) + sum over k = 0..7 of b_k alpha^(jk).
Even syndromes are derived as S_2j = S_j^2. A sector whose odd syndromes are all zero is error free.

Error locator
-------------

The error locator Lambda(x) is found by the simplified inversionless Berlekamp-Massey algorithm in exactly t = 24
iterations. Lambda and B have 25 coefficients, gamma is a field element and k is a small signed integer.

.. code-block:: text

   Lambda(x) = 1, B(x) = 1, gamma = 1, k = 0
   for r = 0 .. 23
       delta = sum over i = 0..24 of Lambda_i S_(2r+1-i)       (terms with 2r+1-i < 1 are zero)
       Lambda'(x) = gamma Lambda(x) + delta x B(x)
       if delta != 0 and k >= 0
           B(x) = x Lambda(x),  gamma = delta,  k = -k - 1
       else
           B(x) = x^2 B(x),     k = k + 1
       Lambda(x) = Lambda'(x)

B is truncated to 25 coefficients after each shift. After the last iteration the degree L of Lambda is the index of
its highest non-zero coefficient.

Note that Lambda can for a while have a degree one higher than the number of errors (three errors give a degree of 4
after the third iteration, and 3 at the end). In every sector with 24 errors or fewer that the model test decodes, the
coefficient of x^25 in Lambda' is zero, so dropping it changes only sectors with more errors.

Chien search and correction
---------------------------

An error in the bit of degree e makes alpha^(-e) a root of Lambda. The search evaluates Lambda(alpha^(-e)) for every
e from 8,527 down to 0, in stream order, six positions per cycle. The data bits (e from 8,527 down to 336) whose
evaluation is zero are flipped as the sector leaves the decoder. Roots in the parity positions are counted but not
output.

A sector is flagged uncorrectable, and its data is passed on unchanged, when the number of roots found in the 8,528
positions differs from L. The decoder reports the number of corrected bits for every sector that is not flagged. This
count includes the roots in the parity positions, so it equals L, and it is 0 for a sector with zero syndromes.

Correction rates
----------------

A sector fails when it is flagged uncorrectable or its data comes out wrong. The decoder corrects every pattern of up
to 24 errors, and a heavier pattern always fails, because it is either flagged or moved to another codeword with
different data. The sector failure rate is therefore the binomial tail P(N > 24), where N is the number of raw bit
errors among the 8,528 bits of the codeword. The Monte Carlo run decodes random sectors with the model and agrees with
this tail wherever failures can be observed (down to about 1e-5). Below that the rates are taken from the tail alone.

t = 24 is chosen for the raw bit error rate at which about 95% of sectors hold errors. For 95% of sectors to hold at
least one error, the raw bit error rate must be 1 - 0.05^(1/8528) = 3.51e-4, or 3.0 errors per sector on average. The
sector failure rate is 2.9e-15 there, and it falls to 1e-15 at 3.35e-4.

==========  =====================  ========================  =========================
Raw BER     Sectors with errors    Sector failure rate       Source
==========  =====================  ========================  =========================
2.0e-3      100%                   4.2e-2                    simulated and tail
1.5e-3      100%                   1.7e-3 (tail 1.6e-3)      simulated and tail
1.0e-3      99.98%                 3.5e-6                    tail (6.0e-6 simulated)
5.0e-4      98.59%                 5.9e-12                   tail
3.51e-4     95.00%                 2.9e-15                   tail
3.35e-4     94.25%                 1.0e-15                   tail
==========  =====================  ========================  =========================

The figures are from the run recorded in runs/bch-montecarlo.md (``make bch-montecarlo``, seed 20240101). Every one
of the 202,069 sectors with more than 24 errors in that run was flagged, and none was miscorrected. Errors are
independent and uniform in that run, so correlated flash errors are not covered.

Encoder and decoder
-------------------

The encoder and decoder RTL is in rtl/bch/. Both take one byte per ecc_clk cycle and keep to the definitions above,
so that the syndrome and locator traces of the decoder equal the values of the model. The XOR networks and constants
come from scripts/bch/gen_bch_rtl.py and are committed in rtl/bch/generated/. The generator checks every network it
writes against its plain matrix on 256 random vectors.

==========================  ======================================================================================
Target                      Action
==========================  ======================================================================================
``make bch-gen``            regenerates the networks in build/bch_rtl/ and fails when rtl/bch/generated/ differs
``make bch-lint``           lints the encoder and the decoder with ``verilator --lint-only -Wall``
``make ooc-bch-encoder``    synthesizes one encoder out of context and places and routes it on every seed
``make ooc-bch-decoder``    the same for one decoder
==========================  ======================================================================================

To change a network, edit the generator and run ``python3 scripts/bch/gen_bch_rtl.py rtl/bch/generated``. The
out-of-context targets take ``OOC_FREQ`` (120 MHz), ``OOC_SEEDS`` (1 2 3 4), ``OOC_PLACER`` (heap),
``OOC_SYNTH_OPTIONS`` (-nowidelut) and ``OOC_JOBS`` (4 runs at a time), and they fail unless every seed meets the
clock with no hold violation. The figures are recorded in runs/ooc-bch.md.

Encoder
~~~~~~~

The encoder divides by g(x) eight bits per cycle in a 336-bit register, whose next state is one XOR network of the
register and the input byte. Every data byte is passed to the output register as it is taken. After the 1,024th data
byte in_ready is held low, and the 42 parity bytes are shifted out of the top of the register, which leaves it cleared
for the next sector. A codeword takes 1,066 cycles when both sides are ready. in_ready follows out_ready
combinationally.

Decoder
~~~~~~~

The decoder is a pipeline of four stages, each holding one sector at a time. A sector moves on when the next stage is
idle, so sectors stay in input order and at most four are in flight.

=================  ============================================================  ==================================
Stage              Work                                                          Cycles per sector
=================  ============================================================  ==================================
Syndromes          24 odd syndromes, one byte per cycle, data bytes written to   1,066 and 49 to hand over
                   the sector buffer
Berlekamp-Massey   load of S1 to S47, 24 iterations, scaling for the search and  822, or 50 with zero syndromes
                   the degree
Chien search       6 positions per cycle, a flip mask written for every data     1,427, or 2 with zero syndromes
                   byte
Output             data bytes read from the sector buffer and flipped by their   1,024 and 2
                   masks
=================  ============================================================  ==================================

The output stage starts a sector only after its search has ended, because whether the bits are flipped is known only
when the roots in all 8,528 positions have been counted. The flip masks of a flagged sector and of a sector with zero
syndromes are not applied, so its data leaves unchanged. out_uncorrectable, out_error_count and out_tag are valid on
every byte of a sector.

==================  ================================  ===============================================================
Buffer              Size                              Use
==================  ================================  ===============================================================
Sector buffer       4 slots of 1,024 bytes, 2 DP16KD  written by the syndrome stage, read by the output stage
Mask buffer         2 banks of 1,024 bytes, 1 DP16KD  written by the Chien stage, read by the output stage
Syndrome memory     64 x 14 bits, 1 DP16KD            S1 to S47 at their own index, for the Berlekamp-Massey stage
Output queue        4 entries, LUT RAM                absorbs out_ready stalls behind the block RAM read
==================  ================================  ===============================================================

Both block RAM buffers are built without the read-during-write bypass of ram_sdp. The syndrome stage writes only the
slot of the newest sector, which the output stage reads after the three stages between them have taken it, and the
Chien stage writes only the mask bank that the output stage is not reading. A check in bch_decoder stops a simulation
in which a read meets a write of the same address. The syndrome memory of the Berlekamp-Massey stage is written only
during the load and read only during the iterations, so it has no bypass either.

With every sector in error and no stalls, the decoder takes one codeword every 1,427 cycles, 47 below the limit of
1,474. The Chien stage sets the pace with 1,422 search cycles, three to drain its pipeline and two to hand the sector
over and take the next. The syndrome stage needs 1,115 cycles and the Berlekamp-Massey stage 822, so both wait for
the Chien stage. In an idle decoder, the first corrected byte of a sector leaves 3,316 cycles after its first byte
arrived.

A reset clears every stage, so the sectors in flight are dropped and nothing partial is output. in_ready rises in the
second cycle after the reset ends.

Berlekamp-Massey stage
~~~~~~~~~~~~~~~~~~~~~~

The stage writes S1 to S47 into the syndrome memory, one per cycle, taking the odd syndromes in turn and squaring each
until its index passes 47. It reads the odd syndromes straight from the register of the syndrome stage, which holds
them until the load ends and only then takes the next sector. The memory is a block RAM, and its output is registered
once more before the multiplier because the block RAM's clock-to-output delay takes half the cycle. A sector whose
syndromes are all zero is found during this load and passed on with a flag that makes the later stages let it through.

Lambda and B are held in two chains of 25 registers. An iteration streams Lambda_i and B_(i-1) out of the chain heads
through three GF(2^14) multipliers, each with two register stages:

#. gamma Lambda_i,
#. delta B_(i-1), whose sum with the first product enters the tail of the Lambda chain as Lambda'_i,
#. Lambda'_i S_(2r+3-i), summed into the discrepancy of the next iteration.

The B chain takes x Lambda or x^2 B into its tail as it shifts. An iteration takes 31 cycles (25 coefficients, two
cycles through the first multipliers, one through the chain tail, two through the third multiplier and one to take
the new delta, gamma and k), so the 24 iterations take 744 cycles. trace_locator_valid is then pulsed with Lambda in
the chain. One more pass of 27 cycles multiplies every Lambda_i by alpha^(-8525 i), its start value for the search
(below), and the degree L is taken from the highest non-zero coefficient passing the chain head.

Chien stage
~~~~~~~~~~~

The search keeps a register R_i for every coefficient, which is multiplied by alpha^(6i) every cycle. In cycle c,
which covers the positions e = 8527 - 6c - p for p = 0 to 5, R_i holds Lambda_i alpha^(i (6c - 8525)). Value p of the
cycle is the sum over i of R_i alpha^((i - 12)(p - 2)), which is Lambda(alpha^(-e)) multiplied by the non-zero
constant alpha^(-12 (p - 2)), so the roots are exactly those of the definition. Centring the exponents on coefficient
12 and position 2 makes many of the constant matrices sparse.

The 8,528 positions take 1,422 cycles. The last cycle covers only e = 1 and 0, and its other four values, which would
test alpha^1 to alpha^4, are dropped before the roots are counted.

The evaluation network adds its operands in groups of four and registers the group sums. In the next cycle the groups
of every value bit are added, the six values are tested for zero and the root flags are registered. In the cycle
after, they are counted and packed into mask bytes in stream order, so the flags of four cycles make three bytes. A
byte is written to the mask buffer in the cycle that brings its eighth flag, and the flags left over wait in a 6-bit
register for the next cycle.

The generator shares the common terms of every network in LUT4 rather than in XOR2. A term of three or four signals
costs one LUT4, just as a pair does, and every further LUT4 of an XOR tree takes three more operands. The generator
therefore grows the most frequent pairs to three and four signals and makes the term that removes the most operands
from the output rows, as long as it removes more than three. The evaluation is shared across all 25 coefficients and
all 6 positions with terms at most two LUT4 deep, so that three LUT4 levels stand before the group register. Each
generated file states its LUT4 estimate, which counts one LUT4 per term and the XOR trees of the output rows.

==================  ===========  =============  ==============  =================
Network             XOR2, plain  Shared terms   LUT4 estimate   LUT4 synthesized
==================  ===========  =============  ==============  =================
Chien evaluation    8,377        476, 2 deep    1,321           1,362
Chien update        1,871        133, 2 deep    548             546
Syndrome update     2,982        164, 2 deep    769             772
Encoder division    2,802        53, 3 deep     388             369
==================  ===========  =============  ==============  =================

The synthesized figures are for each network alone (``synth_ecp5 -nowidelut``). Inside the decoder, synthesis may
merge a few of these LUT4 with the logic around them.

Trace ports
~~~~~~~~~~~

trace_syndrome_valid is pulsed in the cycle after the last byte of a codeword is taken, with the syndromes in
trace_syndrome. trace_locator_valid is pulsed after the 24th iteration. A locator pulse waits for a cycle without a
syndrome pulse, so the two are never high together, and trace_tag belongs to whichever is high.

Model
-----

The C++ model (model/bch/) implements this page step by step and is the reference for the decoder testbench and the
Monte Carlo run. It is plain C++17 and needs no library. The C entry points take byte arrays and 16-bit field
elements, so SystemVerilog can import them with DPI-C directly.

=============================================  ======================================================================
Function                                       Result
=============================================  ======================================================================
``bch_model_encode(data, codeword)``           1,066-byte codeword for 1,024 data bytes
``bch_model_syndromes(codeword, odd)``         S1, S3, ..., S47 by the bytewise Horner rule
``bch_model_locator(odd, lambda)``             Lambda_0 .. Lambda_24 after 24 iterations, returns L
``bch_model_decode(codeword, data, flag, n)``  corrected data, uncorrectable flag and error count
``bch::berlekamp_massey(odd)``                 Lambda, B, gamma, k and delta after every iteration
``bch::chien_search(lambda)``                  root positions, roots per cycle as a byte mask, data and total roots
``bch::decode(codeword)``                      every value above for one received codeword
=============================================  ======================================================================

The model test checks the field tables against carry-less multiplication, builds g(x) a second way as the product of
(x + alpha^c) over all conjugates, checks the encoder against plain long division, the syndromes against direct
evaluation, two Berlekamp-Massey traces against closed forms worked out by hand from the algorithm above (one and two
errors), and decodes every case of tests/cases/bch/decoder_cases.txt, every single-bit error and 0 to 40 random errors.

==========================  ==============================================================================
Target                      Action
==========================  ==============================================================================
``make bch-model-test``     builds and runs the model test
``make bch-model-mutants``  plants five bugs in copies of the model, one at a time, and requires the test to
                            fail on each
``make bch-montecarlo``     runs the correction-rate Monte Carlo on every core (about 1,200 CPU seconds)
``make bch-tb``             builds and runs the encoder and decoder testbenches (about 2 minutes)
``make bch-tb-long``        runs 3,000 encoder sectors and 20,000 random decoder codewords
``make bch-tb-selfcheck``   corrupts one expected byte in each testbench and requires both to fail
==========================  ==============================================================================

Testbench
---------

The testbenches in tb/bch/ drive the encoder and decoder RTL in Verilator and compare everything they produce with the
model through DPI-C. The input side inserts random gaps and holds a byte until it is taken, the output side drops
out_ready at random, and idle input data is randomized. For each decoder codeword the testbench checks the syndrome
trace, the locator trace (all 25 coefficients, only for sectors with a non-zero syndrome), trace_tag, every output
byte, out_tag on every byte, out_last, out_uncorrectable and out_error_count, and the order of codewords.

A reset is asserted between clock edges and released just after one. The testbench checks that in_ready and out_valid
drop at once and stay low through reset, drops every codeword in flight from its expectations, and presents the next
codeword with in_valid high from inside reset, so that it is there in the first cycle after reset ends. Any partial
output after the reset would fail the comparison with that next codeword.

=================  =============================================================================================
Phase              Decoder stimulus
=================  =============================================================================================
power-up           a sector with 24 errors presented from inside the first reset
directed           every case of tests/cases/bch/decoder_cases.txt (0, 1, 2, 3, 12, 23, 24, 25, 26, 40 and 100
                   errors, parity-only errors, errors split between data and parity, bursts, all-zero, all-one
                   and ramp data) with gaps on both sides
throughput         60 back-to-back sectors with 24 errors each and no stalls
t_stalled          50 back-to-back sectors with 24 errors each, 60% valid and 60% ready
backpressure       12 sectors with out_ready high 8% of the time
reset              reset in mid-input, in mid-output and at 8 random points of a busy pipeline
random             2,000 codewords (``+codewords=N``), 0 to 60 errors, parity errors and bursts, stall rates
                   changed every 100 codewords
=================  =============================================================================================

The encoder testbench runs directed data (all-zero, all-one, ramp, random), back-to-back sectors, input-only and
output-only stalls, a reset in mid-input, a reset while parity is sent, resets at 6 random points and 300 random
sectors (``+sectors=N``). Both testbenches take ``+seed=N``.

Results with the RTL of rtl/bch/ (``make bch-tb``, seed 1):

=================================================  ===================================================
Check                                              Result
=================================================  ===================================================
Encoder testbench                                  383 passed, 0 failed
Decoder testbench                                  6,439 passed, 0 failed
``make bch-tb-long`` (seed 2), encoder             3,080 passed, 0 failed
``make bch-tb-long`` (seed 2), decoder             58,688 passed, 0 failed (4.4 minutes for both)
Decoder cycles per codeword, 24 errors each        1,427 (limit 1,474)
Encoder cycles per sector, back to back            1,066
First-cycle access after reset                     held off one cycle by both, then taken and correct
=================================================  ===================================================

Throughput is measured between successive out_last transfers from the 22nd sector of the throughput phase on, with
every sector in error and out_ready held high. The input side takes a codeword every 1,115 cycles until the decoder's
buffers fill, so the output figure is the sustained rate. Note that neither block takes a transfer in the first cycle
after reset ends, because in_ready rises one cycle later, which the valid/ready protocol allows.
