Run 024: B1's framing rule, bench and cases
============================================

B1 makes a message with both Content-Length and Transfer-Encoding turn its flow
OPAQUE, where A0 and B0 follow it as chunked when the last token is
``chunked``. The RTL change is one condition in the framing unit's first stage
and the revision field's value, 1. We wrote it, with the model's rule and
``CONFIG`` value and B1's case generator, as the patches in ``eco/`` and built
B1 with ``make b1``. No layout was built.

What ran
--------

On commit f098e03, at 4 cores or fewer. Coverage ran on commit 578aadf, whose
patches, and so B1's RTL and cases, are the same.

==================================  ==========================================
command                             result
==================================  ==========================================
``make b1-bench``                   ``PASS bench 16 of 16 items passed``,
                                    140.81 Gb/s in ``workload`` and
                                    ``interleave``; design 14 of 14
``make b1-coverage``                ``PASS coverage 3 of 3 items passed``,
                                    2,235 s
``make test`` steps of B1           b1_records 12 s, b1_bench 190 s, both
                                    passing
``make b1-records``                 ``RECORDS PASS 13 runs``, nothing lacking
``make b1-records-fails``           the three bad copies refused
``make b1-bench-fails``             passed (runs below)
``make a0-bench-on-b1-fails``       passed (runs below)
``make b1-model``                   27 of 27 tests passed
``make check-model``                24 of 24 tests passed (A0's model)
``make check-cases``                the committed cases equal the model's
==================================  ==========================================

Records that B1's cases lack
----------------------------

With B1's model and the release generator unchanged, the cases lacked 291
records and 274 value items of release 1.1, all behind a header end with both
fields. In the splits run each of the 128 flows opens with a chunked message
whose Content-Length is cut by a segment end, so every flow turned OPAQUE there, and the 256 records of the requests after it
(saved counts and Host values across segment ends) and the 23 records of the
later splits tests on flows 30 to 41 went unchecked. The framing run lost the
requests after its ``Content-Length: 3`` and chunked message and after its five
messages of Content-Length digits.

B1's generator therefore places every message with both fields last on its
flow. The splits run takes its 128 cut-count flows after its other segments and
sends the chunked message after the counted body and the Host request. The
framing run sends the request before each of its six messages with both
fields that A0 follows as chunked. Its seventh, cut by a segment end, makes
the flow OPAQUE at its first chunk-size line in A0 too, and the conflicts and
registers runs already had theirs last.

=============  ========  =====================  ========================
run            records   lacking, rule only     lacking, B1's generator
=============  ========  =====================  ========================
framing        284       12 (items 6)           0
splits         663       279 (items 268)        0
other 11 runs  14,362    0                      0
=============  ========  =====================  ========================

``make b1-records`` now finds every record and value item of all 13 release
runs in B1's cases. The new ``b1_framing`` case adds 210 records, 57 OPAQUE
events and 8 messages whose framing name has SP or HTAB before its colon, which
B1 follows by the other field.

Coverage
--------

=========  ===========================  ===========================
figure     A0, release 1.1 (run 023)    B1 (this run)
=========  ===========================  ===========================
lines      98.88%                       98.88% (2,119 of 2,143)
branches   95.88%                       95.89% (864 of 901)
=========  ===========================  ===========================

None of the 44 entries of B1's ``uncovered.txt`` is in the framing unit, so
the changed condition is reached both ways. We did not compare the list with
A0's entry by entry.

Each rule on the other's RTL
----------------------------

Every case reads ``CONFIG`` first, so each target runs the cases as they are
and then with that read expecting the RTL's own revision. The simulator goes on
after the first error, so the release cases as they are also show the framing
run's record failure.

=====================================  ======================================
cases on RTL                           failing runs and first failure
=====================================  ======================================
release 1.1 on B1                      all 12 at the ``CONFIG`` read; framing
                                       also at record 68 (``54002110`` for
                                       ``52002003``, the Host of flow 41's
                                       request after ``Content-Length: 3``
                                       and chunked)
release 1.1, ``CONFIG`` 0x11, on B1    framing (record 68, as above), splits
                                       (record 257: ``0209206e`` for
                                       ``000020cd``, flow 0's Content-Length
                                       after its chunked message), conflicts
                                       and registers (``OPAQUE_EVENTS`` 2 for
                                       1 and 4 for 3); 8 runs pass
B1's on A0                             all 12 at the ``CONFIG`` read
B1's, ``CONFIG`` 0x01, on A0           random then b1_framing (record 5:
                                       ``2c002003``, the Host of the request
                                       behind flow 22's message, where none
                                       is due), conflicts, framing, splits and
                                       registers (``OPAQUE_EVENTS`` one to 128
                                       short); 7 runs pass
=====================================  ======================================

Not checked
-----------

Mutants, gate-level simulation and the gate-enable monitor did not run on B1,
and the landing checks run only its bench and the records comparison. B1's
layout and the frozen table of its sign-off configuration are still to come,
so its sign-off has only the function groups.
