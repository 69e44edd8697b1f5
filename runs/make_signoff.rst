=====================================
make signoff from a clean clone (M1)
=====================================

``make signoff`` rebuilds both levels from the committed files and then runs the sign-off
command on each configuration, the power and drop runs in both modes and the project's own
checks, writing each verdict to ``build/signoff/verdicts.txt``.

M1 ran it on a fresh clone of commit 43e834a, with ``build/`` a link to an empty folder, at the
Makefile's four threads (twelve for the top's detailed and ECO routes)::

  git clone REPOSITORY fxm_signoff && cd fxm_signoff && make signoff

Stages reached
==============

The table lists each stage with the time at which its output was written (UTC, on the day the
run started) and its figures from the stage's own log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Figures
   * - started
     - 00:46
     - commit 43e834a
