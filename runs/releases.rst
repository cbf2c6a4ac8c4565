Releases
========

The releases before 1.3, as the README described them when each was made. The run records are in this folder.

Release 1.2
-----------

Release 1.2 is commit b79d757. Its figures rest on run R14, one ``make signoff SIGNOFF_FLAGS=--record`` of commit 5140289 from an empty build folder, whose ``signoff`` run ended::

    SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit 6eacf8b adds to 5140289 R14's views with their ``[[rebuilt]]`` entries, R14's renewed ``runs/signoff.csv``, the own check ``apb_reset_race``, the bench's ``SAMPLE_COUNT`` checks and documents. ``signoff run signoff/consett_sync.toml --release`` of 6eacf8b ran in a clean clone on a copy of R14's build folder, after ``make views`` had rebuilt the views there (``runs/excerpts/r14_release_bars.txt``)::

    SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults

``make own-checks`` passed 24 of 24 and ``make own-checks-bad`` failed all 23 bad cases as expected on that commit and layout (``runs/excerpts/r14_own_checks.txt``). Release 1.2 carries the power recovery (76.74 mW on the workload) and two changes after freeze: ``presetn`` reaches the core clock only as data, and the sample counter stops with beat P - 4. Its RTL asserts the core reset at once, which release 1.3 mends (``runs/r15_release.rst``).

Release 1.1
-----------

Release 1.1 is the commit that carries this section (tag ``v1.1``). Its figures rest on run R12, one ``make signoff SIGNOFF_FLAGS=--record`` of commit 0e747b0 from an empty build folder, whose ``signoff`` run ended::

    SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit 16c6244 adds to 0e747b0 the views in ``views/`` with their ``[[rebuilt]]`` entries (7a19fa6), R12's renewed ``runs/signoff.csv``, and documents and excerpts. ``signoff run signoff/consett_sync.toml --release`` of 16c6244 ran in a clean clone on a copy of the working build's flow folder, whose databases are bit for bit R12's, after ``make views`` had rebuilt the views there from the final database (``runs/excerpts/r12_release_bars.txt``)::

    SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults

Its rebuilt check held all 8 committed view files to the rebuilt ones, and its record check held its figures to R12's. A first release run of 7a19fa6, on the same build but held to R11's ``runs/signoff.csv``, failed only its record check (excepted endpoints 4,666 against R11's 4,674), before R12's ``--record`` renewed the file. The release commit differs from 16c6244 by documents, the run record and its excerpts. The GDS in ``views/`` has the SHA-256 cb11b38d7dbd24c3e0df20eaf53a8a2a7181fa21b824054de2d99e5ef1f49081 unpacked, and the netlist c99a36e08cc182893644611e3fe29e15e54bee5abc1754cb8f7684e55b41c0be (``views/SHA256SUMS``).

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, commit 8b5334f; the tag marked 7fd311b, e457067 and db1fd18, the releases on runs R08, R09 and R10, before it) rests on run R11, one ``make signoff SIGNOFF_FLAGS=--record`` of commit ac46623 from an empty build folder, whose ``signoff`` run ended::

    SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Release 1.0 is not signed off: the ``rtl`` check's random runs stayed open as a fault of the tool, with ``scripts/check_clone_copies.tcl`` standing in, and ``signoff run signoff/consett_sync.toml --release`` was not run. It carries no views. Its stage slack script could crash OpenSTA at random, since it read a path end after a later timing query; where that happens in the bad case ``stage_slack_unmatched``, ``make own-checks-bad`` and so ``make signoff`` fail. Release 1.1 removes the cause.
