T0: size of the top's own logic
===============================

The first complete top RTL synthesized to 46,733 cells with the lanes as black
boxes, against a plan of about 15,000 and a ceiling of 45,000 for the
synthesized netlist (1.5 times the specification's 30,000). Each unit was
synthesized alone to find where the cells went.

=====================  =========  =========
Unit                   Before     After
=====================  =========  =========
dfe_ring_tags          7,674      4,300
dfe_ring_writer, all   13,524     9,979
dfe_link_reader, each  8,642      7,610
dfe_time_convert       2,222      1,239
dfe_slot_finder        1,902      1,784
dfe_ring_bank          3,685      3,685
dfe_top                46,699     39,995
=====================  =========  =========

The tag file had a 64:1 read port for each reader. Slot searches are rare and
sequential, so the three readers now share one port with a round-robin grant,
and the address is registered ahead of the 64:1 read. The time converter kept
the whole microsecond count down its pipeline. It now carries only the parity
of the newest microsecond and divides by 2125 two quotient bits a stage. It
was checked against the old converter over 200,000 random times and histories
with no mismatch.

The top is still well above the plan's estimate. The link readers, at 7,600
cells each, are most of the rest. A shared slot finder would save about 3,500
more and is left open.
