Farsund-DET reference model
===========================

The reference model gives the exact integer results of Farsund-DET for any
Gram block, matched-filter vector and weight table. It is written from
`Farsund-DET specification` (sections Arithmetic and Schedule) and
`Farsund-DET interface`, without reference to the RTL, and it produces the
expected results that the testbench compares against. It is plain Python 3
with integer arithmetic only. The test vector generator also uses NumPy.

Arithmetic
----------

``detect(gram, y, table)`` in ``model/farsund_model.py`` runs the three
iterations of one subcarrier. The Gram block is a 16 x 16 list of complex
Q1.15 entries, given as (real, imaginary) integer pairs, whose diagonal slots
carry d_k in bits 17:0 of the packed 32-bit entry. y is 16 such entries and
the table holds the nine 18-bit weights in register order. x(0) and x(-1) are
zero, so wb and wc of iteration 1 and wc of iteration 2 never affect a result.

The function returns one record per iteration:

============= ============ ==================================================
field         format       content
============= ============ ==================================================
r             Q9.15        residual of each layer, after rounding and saturation
z             Q3.15        Jacobi step
x             Q2.14        the new iterate, x(3) being the detected symbol
r_clipped     flag         the stage saturated, per part
z_clipped     flag
x_clipped     flag
r_ties        -1, 0, +1    the stage rounded an exact tie of a negative or
z_ties                     positive value, per part
x_ties
============= ============ ==================================================

The model raises an error if a lane accumulator or a blend sum leaves its 40
bits. Neither can happen for inputs in range, and no run has raised it.

Two properties of the arithmetic matter to verification. The residual of
iteration 1 equals y and is never rounded. The residual never saturates.
Its magnitude is at most 15 x 2^17 + 2^15 = 1,998,848 LSB for any Q1.15
entries and Q2.14 iterates, against a limit of 2^23, so a fault in its
saturation logic cannot be seen at the ports. The saturation set reaches that
largest residual.

Port-level model
----------------

``PortModel`` takes the transfers of the Gram and MF ports in the order in
which the block accepts them and lists the expected symbol beats in output
order. It applies the load sequence and beat-pair rules of the Gram port, the
bank states, the MF beat check and the binding of each vector to the compute
side's bank at admission. The caller passes the weight table in effect at each
admission. A transfer that the block could not accept at that point (a Gram
beat while the load side's bank is FULL or IN_USE, or a beat 7 while the
compute side's bank is neither FULL nor IN_USE) raises ``PortError``, as does
a vector that reads a Gram word never written since power-up. A RELEASED bank
is taken as EMPTY when the load side next needs it. Resets, timing and the
weight fetch are not modelled.

Input scale
-----------

The workload is a 64-antenna, 16-layer uplink with complex Gaussian
channels, QPSK symbols at +-0.5 per part and 10 dB SNR per antenna. The
regularized Gram matrix A = H^H H / 64 + sigma^2 I uses the MMSE
regularization, and A and the matched filter y = H^H r / 64 are both scaled by
0.5. The diagonal of A then lies between 0.35 and 0.66 (d_k near 2). Most y
parts are below 0.5, but 2.16% of them reach or exceed it and the largest is
0.74, which is still well inside Q1.15.

The weights follow the Chebyshev recurrence for the Jacobi iteration. The
smallest and largest eigenvalue of D^-1 A over the eight blocks of a Gram set
give gamma = 2 / (low + high), capped at 1, and rho, and omega is 1 at
iteration 1, 1 / (1 - rho^2 / 2) at iteration 2 and 1 / (1 - rho^2 omega_2 / 4)
at iteration 3. For the main set the bounds are 0.254 and 2.115, which give
gamma = 0.844 and omega = 1.000, 1.447 and 1.288.

Results
-------

The command below writes the test vectors and their summary. The figures are
over 1,024 workload vectors on the main Gram set, the first 64 of which are the
workload test set::

    python3 model/gen_cases.py

================================================== ====================
figure                                             value
================================================== ====================
x values clipped at iteration 1, 2, 3              0.00%, 0.00%, 0.00%
vectors with a clipped x entry                     0.00%
z values clipped                                   0.00%
r values clipped                                   0.00%
largest x part at iteration 1, 2, 3                1.234, 1.085, 0.826
x(3) against the exact solution                    -15.92 dB
largest error of an x(3) part                      0.327
x(3) sign decisions unlike the exact solution's    0.00%
three float iterations against the exact solution  -15.92 dB
x(3) against the three float iterations            -74.70 dB
================================================== ====================

Errors are normalized squared errors over all parts, and the exact solution is
a float solve of the unquantized system. The error of x(3) comes from stopping
after three iterations. The fixed-point arithmetic adds almost nothing to it.
The largest iterate exceeds 1, so the extra integer bit of Q2.14 is used, and
no value reaches its limit.

Realistic data seldom rounds an exact tie (six Jacobi products and no residual
or blend sum in the 64 workload vectors). The rounding set of the test
vectors supplies ties of both signs at every stage of every iteration. The
generator stops with an error if any of them is missing.

Self-checks
-----------

``python3 model/test_model.py`` checks rounding ties of both signs, the
saturation limits, rounding before saturation, the stage widths, the bit
layouts of entries, Gram beats, MF and symbol beats, meta words and the weight
registers, a hand-worked case of a 2 x 2 system inside a 16 x 16 identity, the
rejection of inputs out of range, the bank and beat rules of the port-level
model, and the committed test vectors against the model.
