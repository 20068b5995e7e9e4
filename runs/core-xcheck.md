# Core four-state check

`make -C sim/core xcheck` runs me_core in Icarus from power-up, sends
three fields and a fourth field start that lets field 2 close, and
expected 9 packets. It received 12 and failed, with no signal unknown.

The extra three packets are field 3, given up by the progress watchdog.
The bench answers the window commands of the first three fields only, so
field 3 waits for ever, and the core bench's other runs build the core
with ME_KNOB_NO_WATCHDOG while this one does not. The first three fields
measure a field period, which arms the watchdog. A probe of the bench gave
the firing 2,368 cycles after the start of field 3, against a bound of
2,364, while the bench waited 2,500 cycles. Until 3d8485e the guard of
the bound was P/8 and the bound lay beyond the wait, so the check passed;
the P/4 guard of that commit brought the firing inside it. The larger
verdict of the scene cut is not the cause, since 3d8485e fails with the
verdict of one word (76 words in 12 packets).

| Commit | Verdict words | Result |
|---|---|---|
| 22e70b3 | 1 | 57 words in 9 packets, PASS |
| 3d8485e | 1 | 76 words in 12 packets, FAIL |
| 97cc02c | 5 | 92 words in 12 packets, FAIL |
| this change | 5 | 92 words in 12 packets, PASS |

The specification's watchdog rules give the outcome, so the check now
expects it. Field 3 must come as two rows of a BROKEN header with VALID
clear and zero words and a BROKEN verdict, WATCHDOG_COUNT must read 1,
and the wait is 4,000 cycles so that the firing is not at the edge of the
run. WATCHDOG_COUNT and WATCHDOG_BOUND join the outputs checked for
unknown bits.

`make -C sim/core xcheck-selftest` now also builds the core without the
watchdog, which must fail:

```
9 packets, 0 of them from field 3, WATCHDOG_COUNT 0; expected 12, 3 and 1
xcheck-selftest: the check failed on both broken inputs
```

A copy of the bench that asked for VALID on the given-up rows failed as
`packet 12 of field 3 not as the watchdog writes a field given up`. The
check is still not a CI stage.
