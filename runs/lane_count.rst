Lane count
==========

The array was synthesized at both lane counts that the statement of work
allows, with the delivered synthesis settings and the slow-corner libraries.
The four-lane count is that of the delivered netlist (run R05,
``excerpts/synth_units_R05.txt``). The five-lane count came from a scratch
copy of the frozen RTL with ``LANES = 5`` in ``mc_pkg`` and nothing else
changed (``excerpts/synth_units_lanes5.txt``).

=================  ==============  ==============
unit               ``LANES = 4``   ``LANES = 5``
=================  ==============  ==============
interpolator       23,063          26,469
gradient and BIO   16,876          17,572
blend              11,994          14,761
affine motion      4,068           4,140
reference windows  3,703           3,695
scheduler          2,449           2,351
registers          925             942
command intake     941             923
top and resets     474             449
total              64,493          71,302
=================  ==============  ==============

Four lanes lie nearer 50,000 and stay. The five-lane netlist is a count only.
Synthesis warned that the window rotator then reads past the 25 samples of a
row, because a strip of five lanes and two guard columns reaches beyond the
window, and its 4x4 BIO blocks would span strips (see the design review,
second round). It was not simulated or placed, and its timing estimate
(-624 ps against -345 ps for four lanes, both before placement) was not
pursued.
