slc-route-1: detailed route stopped in its second pass
=====================================================

The first detailed route of the slice ran on the global route of slc-grt-1,
which had no overflow with a quarter of every layer held back, but left M2
and M3 far fuller than the layers above::

  M2              210785        117405           55.70%             0 /  0 /  0
  M3              305051        163780           53.69%             0 /  0 /  0
  M4              239388         90965           38.00%             0 /  0 /  0
  M5              221936         40754           18.36%             0 /  0 /  0

The first pass took 23 minutes on 4 threads and ended with 15,851
violations, nearly all on M2 and M3 (end-of-line keep-out, spacing and
shorts)::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0      0    629      0    241      0    133      0      5
  Metal Spacing        2      0    912      0   1551      0    410      0     17
  Short                0      1   1611     86    779     25    448     11     15
  eolKeepOut           0      0   3528      0    786      0    703      0     24

The second pass had reached half the die after 17 minutes with 12,157
violations left, so the route would not have ended in the time a stage may
take, and it was stopped. The REC's route stood the same way (13,507
violations after its first pass). The global route now holds back half of M2
and 40% of M3, and routes the clock from M4 up, so that the detailed router
starts from pin-access layers with more room.

Nothing of this run was timed or checked beyond the router's own count.
