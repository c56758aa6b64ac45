RTL patch of the 1.2 GHz grade
==============================

The 1.2 GHz grade is built from the frozen RTL with ``grade_1200.patch`` applied, and the RTL in
``rtl/`` itself stays as released. At a core period below about 0.83 ns the fabric side of the bus
bridge can see the core's acknowledge one cycle early at some clock phases, so a core-domain register
access would end after 4 AHB wait states instead of the 5 that the interface specification (section
AHB-Lite slave) gives. The patch makes the bridge take the acknowledge only once its request has
been up for three fabric cycles. You build the patched copy in ``build/grade_1200_rtl/rtl`` with
``make grade-rtl``, which every step of the grade runs first and which fails if the patch does not
apply cleanly to ``rtl/``.

``make grade-bridge-proof`` proves the patched ``bus_bridge_fabric`` with every input free
(``formal/grade_bridge.sby``, ``abc pdr``): an access ends without the core in reset only in a cycle
where the acknowledge is high and the request has been up for three cycles, it does end then, and
``done`` rises with no request up only to refuse an access while the core is in reset.
``make grade-mutants`` runs this proof and the bench on each mutant of the patch, and either one
failing catches the mutant. The proof is what catches ``ack_stuck_high``, since in the bench the
acknowledge always comes by the third request cycle. ``make grade-bridge-proof-failing`` checks that
the proof gives a counterexample on that mutant.
