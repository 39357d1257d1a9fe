Release 1.0
===========

Release 1.0 has not been made. It waits for the run of record
``clean_run_4`` (one ``make signoff`` on an empty build folder) and the
release runs of the sign-off command at both levels. The bank's release run
passes (``SIGNOFF PASS gfd_bank: 29 passed``, record clean_run_4); the top's
had not finished when this page was written.
