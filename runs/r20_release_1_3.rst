================================
R20: Release 1.3 Run, Unfinished
================================

Release 1.3 adds revision 2. Its release run is one command in a fresh clone of commit
f868b8f with an empty build folder, on 4 threads, with the locked limits beside the
clone::

  make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release

It started at 00:40 UTC. The stages that had ended when this record was written are
given in the following table. The sign-off of the revision 2 top was still running, and
the revision 2 netlist bench, hand-off views and checks had not started, so release 1.3
is not signed off.

=================================== =========================================================
Stage                               Result
=================================== =========================================================
revision 1 layouts                  lane and cluster DEFs byte-identical to the main build's
                                    (8 threads)
``digest_lane`` sign-off            SIGNOFF PASS, 29 checks, ``lock`` and the record compared
``digest_cluster`` sign-off         SIGNOFF PASS, 30 checks, ``lock`` and the record compared
revision 1 hand-off views           written and read back
project checks, revision 1          all twelve passed; port classes within 4.7 ps (top) and
                                    4.5 ps (view)
revision 2 layouts                  both DEFs byte-identical to R19's, lane LEF equal to
                                    revision 1's
``digest_lane_eco`` sign-off        SIGNOFF PASS, 30 checks, ``lock`` and the record compared
``digest_cluster_eco`` sign-off     not ended
=================================== =========================================================

The revision 2 top's DRC took 91 minutes in R19 while another sign-off shared the
machine, so the whole run needs about four hours on this machine. A session's stop
ends the run, so it must be started again from a fresh clone of the final commit.

The stop ended the run before the sign-off of the revision 2 top had finished. The
release run R21 (``runs/r21_release_1_3.rst``) repeated the command in a fresh clone of
commit bead299.
