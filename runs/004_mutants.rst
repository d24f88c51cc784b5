004 Mutation runs
=================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and needs 85% and 70% caught.

==================  ===========  ==========  ==============================
run                 all modules  control     cases
==================  ===========  ==========  ==============================
first (fca5468)     22 of 30     15 of 20    as first generated
second (db77cd1)    29 of 30     18 of 20    widened cases, below
third (177899a)     passes       passes      the same, on the new front end
==================  ===========  ==========  ==============================

The survivors of the first run and the cases that now catch them:

* a Content-Length digit bit: values with every digit in every position;
* the ``DESC_CL`` write decode: descriptors written 0 and 1 between messages;
* a name-store address bit stuck at 1: name-store rows spread so that every
  address bit takes both values for names that hit;
* a flow-state extension row never written: segments of all 128 flows end
  inside names, values and bodies;
* a byte of the second name's compare: two-name passes with loaded names of 10
  to 13 bytes and one-byte near misses;
* two arbiter terms: every pair of banks for the two names of a pass, with and
  without a descriptor fetch, and loader commands during dense lookups.

The first widened backpressure case failed on the RTL, which was a real fault
(run note in the commit db77cd1): the value FIFO overwrote an unread entry.
The case stays in the bench, and the RTL was fixed.

Survivors of the second run, each listed as a weakness of the bench:

* ``hdp_sync`` reset value of the register domain's copy of the core-ready
  flag inverted: no run reads ``STATUS`` in the first register cycles after a
  reset while the core is still in reset.
* value delay line bank 1, row 10 write enable stuck at 1: needs the value
  FIFO nearly full with its write pointer on those entries, which no case
  reaches yet.
* the chunk-data term of ``body_pass`` stuck at 1: we think it is unobservable,
  since body lanes occur only in passes that start in BODY or CHUNK_DATA, but
  the tool's proof did not finish, so it counts as a survivor.

The third run drew new mutants in the rebuilt front end. Its survivors, also
listed as weaknesses:

* ``hdp_sync`` ready flag reset value, as above;
* ``hdp_value_out`` bank 1, row 10 write enable, as above;
* ``hdp_lane_parse``: the carried chunk-size term of ``accept_hex`` stuck at 1,
  and bit 0 of ``tag_next`` stuck at 1;
* ``hdp_beat_scan``: a constant in the line-start search of ``in_line``;
* ``hdp_pass_scan``: the third pair of ``name_end_all`` stuck at 0 in the SLOTS
  cut.

None has been analysed yet.
