=====================================================
Run 006: ingress hold by burst phase, bench fixed
=====================================================

The bench's replay run failed with three kinds of report. Each was traced to
its cause before anything was changed.

* ``ch1: tag 20, queued at cycle 3449, waits with no replay in progress``.
  The slice's syndrome port register held valid 0 at that edge. The bench had
  scheduled the message into the slot of the next edge after that slot had
  already been driven in the same step, so it was booked as sampled without
  reaching the pins. The bench now never schedules a return at or below the
  last driven slot.
* ``ingress gap of 5 cycles`` (ch2 at 4180, ch3 at 4012), against at most 4
  by review finding R11. A controller pause just before the replay's address
  edge D shifted the burst phase, and the fixed 5-cycle ``ing_hold`` then
  refused one beat 0 too many. ``ing_hold`` is now loaded at D to D+3, and at
  D+4 only if the ingress register holds a beat 0 or the skid buffer is full.
  A slice run over 2 x 1024 controller patterns gave a skid peak of 4 beats
  and a gap of at most 4.
* RTL assertions fired at time 0 from a random start, because the registered
  reset is itself random for three edges. They are now judged only after
  reset has been sampled at three edges.

All twelve runs then pass on both levels: 136.00 GB/s, replay latency 6 to 7
cycles over 70 checked replays, longest ingress gap 4.

The slice was rebuilt through placement at commit e65002f. The figures before
and after are given below.

==========================  ==========  ==========
Figure                      Run 004     Run 006
==========================  ==========  ==========
Logic cells at synthesis    20,699      20,669
Setup WNS / TNS             +120.9 / 0  +101.4 / 0
Hold WNS                    +20.0       +19.9
SLVT share                  11.5%       9.9%
Utilization                 44.5%       44.5%
==========================  ==========  ==========

An equivalent form of the new hold term (``in_first | skid_count_q[2]``)
synthesized to 22,699 cells and +66.6 ps, so the first form was kept.

The top was rebuilt through placement on the new slice abstract at the same
commit (run 007): setup WNS +85.4 ps, TNS 0, hold +19.9 ps, utilization 70%,
17,202 logic cells at synthesis.
