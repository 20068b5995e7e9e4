# Host link bounds at 20 MB/s

Since the USB inputs are taken on the rising edge (LOOP = 3 in me_host),
the host bridge writes a byte, waits for its usb_txe_n result and only then
presents the next. That is one byte every three usb_clk cycles, 20 MB/s,
where the falling-edge inputs gave 30 MB/s. The write order rule stays,
because the FT232H drops a byte written while usb_txe_n is high and a byte
presented early could be taken after the one ahead of it was dropped. The
bounds that depend on the write rate still assumed a byte per edge, 30 MB/s
or 40 MB/s, and tb_trace_dump_concurrency was a listed miss: a host-bridge
read during a dump was answered after 2,533 ns against a bound of 2,500 ns
(two 44-byte trace packets and the answer at 60 MB/s, plus 0.9 us).

We derived the bounds again from the RTL and the 20 MB/s rate and put them
in the specification (Host link, Vector stream, Watchdog bound), the
interface note (USB FIFO host link, Concurrent requests) and the sweep
table of the implementation note. The answer bound comes from the framer
and the transmit queue. An answer waits behind the 15 bytes already in
the bridge's transmit queue and at most one whole packet, because a packet
may still start in the cycle in which the request is taken, where the
answer flag is registered. Each byte takes 3 cycles, and the request's last
byte needs 5 cycles through the input registers, the assembly and the bus
turnaround, so the answer's last byte leaves at most 5 + 3 (15 + L + 8)
cycles after the request's last byte. L is the longest packet, a 44-byte
trace packet on the r64 raster of CI, so the bound is 206 cycles
(3,433 ns).

## Arithmetic

| Figure | Before | After, 20 MB/s | Case that sets it |
|---|---|---|---|
| Host-bridge read during an r64 dump | 2,500 ns (2 x 44 + 8 bytes at 60 MB/s, plus 0.9 us) | 206 usb_clk cycles, 3,433 ns | 15 queued bytes and a trace packet that starts as the request is taken |
| Host-bridge read on 1080i | "one packet time" | 2,978 cycles, 49.6 us | a 968-byte row packet |
| Last verdict byte of a field given up, 1080i | 65.6 kB in 3.3 ms, against 4.14 ms after B + F | at most 3.62 ms after the firing, field n+2 at least 4.64 ms after it, 1.02 ms left | given up before its first row packet left, dump running, 69 trace packets interleaved |
| Same on r64 | about 120 bytes in 6 us | at most 22.3 us, field n+2 at least 43.4 us after the firing | as above |
| Vector stream on the link, 1080i60 | 3.93 MB/s, "a small part" | 65,844 bytes a field, 3.95 MB/s, 19.7% | 1080i60 (1080i50 sends the same field 50 times a second) |
| Seven fields of backlog after a pause | not given | 460,908 bytes in 28.7 ms at the 16.05 MB/s left | 1080i60 |
| On-board check read-back, 777,600 MEM_DATA reads | 12.4 MB at 40 MB/s, 311 ms | 103.7 + 311.0 = 414.7 ms at the pins | the 8-byte responses at 20 MB/s |
| Full-size host session (6,234,160 bytes in, 6,631,096 out) | 321.6 ms at 40 MB/s | 103.9 + 331.6 = 435.5 ms at the pins | the device's bytes at 20 MB/s |
| SDRAM phase sweep, link bytes | 0.14 ms an offset, 7 ms for 48 | 0.28 ms an offset, 13 ms for 48 | 520 accesses an offset |
| Watchdog flush in hand (F less the flush) | 35 cycles, header-only verdict | 32 cycles, verdict of a header and three words | every raster, 36 - 4 |

The flush is 36 W/8 + R(W/8 + 1) + 4 cycles, 8,640 + 16,388 + 4 = 25,032
on 1080i against F = 25,064, and 288 + 27 + 4 = 319 on r64 against 351.
The four-word verdict is not yet in the RTL, so the 32 cycles are
arithmetic only.

## tb_trace_dump_concurrency

The scenario now checks its three host-bridge reads with `within 3.434`,
and the testbench notes every bounded answer with its time and the device
bytes up to its last byte (B). Run on e93512e (RTL of 90e38ff), 7 s:

```
  note: read 0x00000008 answered 1483 ns after its last byte, within 3434 ns, the device sent 28 bytes up to the answer's last
  note: read 0x00000010 answered 2533 ns after its last byte, within 3434 ns, the device sent 49 bytes up to the answer's last
  note: read 0x00001004 answered 3033 ns after its last byte, within 10000 ns, the device sent 59 bytes up to the answer's last
  note: read 0x00001084 answered 1633 ns after its last byte, within 10000 ns, the device sent 31 bytes up to the answer's last
  note: read 0x00000010 answered 2133 ns after its last byte, within 3434 ns, the device sent 41 bytes up to the answer's last
  note: read 0x00001060 answered 2433 ns after its last byte, within 10000 ns, the device sent 47 bytes up to the answer's last
PASS tb_trace_dump_concurrency
```

Every answer lies exactly on 5 + 3B cycles (2,533 ns is 152 cycles for
B = 49). The case passes against the derived bound and has left
tests/known_misses.txt. `tools/expect_misses.sh tb make -C sim/tb test`
gave 69 passed and 2 failed, the failures being the two listed soak misses,
and `make -C sim/tb selftest` passed (78 checker self-tests and the nine
top-level ones).

To see the worst case reached we drew a scratch scenario, not committed:
the first part of tb_trace_dump_concurrency up to its first dump, then 250
reads of RESET_STATUS, each followed by `sync` and a wait of 0 to 180
usb_clk periods drawn with Python's `random.seed(S)`. Over seeds 7, 11 and
23, all 750 answers lie on 5 + 3B, and B reached 67 (3,433 ns) once, once
and twice, never more. An earlier draw that sent the next read before the
last was answered gave answers up to 4,033 ns, 300 ns more for each read
burst taken in between, so the bound holds for a request with none waiting
ahead of it, as the specification says.

## Failing runs

The check was seen to fail three ways, each on a copy under build/:

| Run | Change | Result |
|---|---|---|
| one cycle under the latest answer | `within 2.517` on the three reads | FAIL, 1 error at 2,533 ns; PASS with `within 2.534` |
| answer held back by the host | `usb_stalls 2 8` before the first read, `usb_stalls 0 0` before `trace_wait` | FAIL, 2 errors, answers at 5,783 and 4,233 ns |
| sweep of seed 23, one cycle under the derived bound | `within 3.417` (205 cycles) | FAIL, 2 errors, both at 3,433 ns; PASS with `within 3.434` |

```
    t=988.7863 us read 0x00000010 answered 2533 ns after its last byte, more than the 2517 ns allowed, with 0 vector packets, 1 trace packets and 0 responses sent in between, 49 device bytes up to the answer's last
    t=992.0363 us read 0x00000010 answered 5783 ns after its last byte, more than the 3434 ns allowed, with 0 vector packets, 2 trace packets and 0 responses sent in between, 59 device bytes up to the answer's last
    t=1201.3863 us read 0x00000008 answered 3433 ns after its last byte, more than the 3417 ns allowed, with 0 vector packets, 2 trace packets and 0 responses sent in between, 67 device bytes up to the answer's last
    t=1890.6863 us read 0x00000008 answered 3433 ns after its last byte, more than the 3417 ns allowed, with 1 vector packets, 1 trace packets and 0 responses sent in between, 67 device bytes up to the answer's last
```

The two 67-byte answers waited behind the last 15 bytes of one packet
and a whole trace packet, as derived.

## Not run

- The 1080i bounds (the 2,978-cycle answer, the given-up field's 3.62 ms
  with a dump running) are arithmetic only. watchdog_full1080i and
  host-full were not run again, and their records (runs/watchdog.md,
  runs/host-full1080i.md) are from before the verdict grows.
- The on-board check's link figures come from byte counts at the pins.
  The bus turnarounds and MEM_DATA round trips that fill the rest of the
  554.7 ms frozen in co-simulation have not been broken down.
- No soak seeds were run.
- tools/host_full.sh still prints the session's link time at 40 MB/s, and
  tb_trace_dump_register_pair keeps its own 2,500 ns bound for two queued
  reads, which it meets (2,183 ns at most); neither was changed here.
