Bank way count
==============

The first synthesis of the bank in the project's flow (``flow/synth/synth.tcl``,
slow-corner libraries, scan flops not yet swapped in) was run for every way
count that the requirements accept, from commit e400650, by setting
``DIR_WAYS`` in a scratch run of the synthesis script. The committed RTL is
not overridden.

========  ======  =====  ===========
Ways      Cells   Flops  Clock gates
========  ======  =====  ===========
3         15,426  3,944  75
4         19,383  4,834  93
5         23,089  5,726  111
6         26,862  6,616  129
========  ======  =====  ===========

Each way adds about 3,800 cells, most of them in its 16-entry write queue and
its forwarding search. Five ways come nearest the planned 22,000 cells a
bank (1,089 over against 2,617 under at four ways), so ``DIR_WAYS`` is 5 and
each bank holds six macros, 48 in the design. The bank outline then grows
from the plan's 135 x 100 um, because a sixth macro no longer fits along the
south edge. The top's synthesis, with the bank as a black box, gave 44,590
cells, of which 13,713 are flops. Both figures stand against the estimates
of the requirements (22,000 and 17,000) in the pending list.
