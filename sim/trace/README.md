# Trace unit and event crossing benches

The trace bench (tb_trace.cpp) drives me_trace alone in Verilator, with the
ASIC views of the clock gate and the SRAM. A reference model in the bench
applies the capture, trigger and dump rules of the specification's trace unit
section to the inputs that the bench presents, and every dumped word is
compared with the model's. The core tap bus follows trace_group two cycles
late, as the core's source and OR registers would, and the three snapshot
inputs run freely every 6 to 10 cycles whatever the group. The dump FIFO is
a 16-word model drained at a rate that each case sets, and a word written
while dump_full is high fails the case.

The event crossing bench (tb_pulse_sync.v) runs me_pulse_sync in Icarus with
the STRETCH values of the estimator: 7 from clk_video (13.468 ns) and 12 from
clk_sdram (7.5 ns). Both go into 20 ns, 16.667 ns and a drifting 20.011 ns
destination, each at eight destination phases.

```
make -C sim/trace test        # both benches, known misses applied
make -C sim/trace selftest    # planted faults, each must be caught
make -C sim/trace coverage    # line coverage of me_trace.v (outside CI)
```

BUILD sets the build folder. `tb_trace --list` names the cases, and a case
name, `--seeds N`, `--seed S` or `--verbose` can be given. CI runs every case
with eight seeds.

## Freedoms allowed

The specification leaves a few cycle-level choices open. The bench accepts
exactly the following.

- Inputs are held quiet for 8 cycles after every arm write, because the taps
  need a few cycles to follow a new group. The settling case drives samples
  from the arm on and accepts a first time stamp of 8 or less, followed by a
  gapless run of group 6 samples.
- An input presented in the cycle of the arm write plus n carries time stamp
  n. The input stage holds it in the n-th cycle after the trace became armed.
- A matching sample presented from 3 cycles before a stop write to 2 cycles
  after it may be lost, or stored without its trigger mark. One presented 4
  or more cycles before it must be stored and marked, one 3 or more cycles
  after it must not be stored, and the outcome must not go back to an
  earlier one as the sample moves later. The RTL stores and marks a sample
  presented 3 cycles before the write and drops one presented 2 cycles
  before it.
- Other stops and dump requests are preceded by 8 quiet input cycles.
- TRACE_STATUS bits 12:4 are not checked while the trace has not triggered,
  and bit 2 is not checked after a stop written while the trace was idle.
- A stop or arm during a dump may end it after the packet whose header was
  written last before the write, or after the next one. Bits 29:0 of the
  closing header are not checked.
- After an arm written during a dump, time stamps are checked relative to
  the first entry, which must not be stamped earlier than the dump's end.
- One dump word may still be written in the first cycle of usb_in_reset.

## Event crossing checks

- An isolated strobe gives exactly one destination pulse, within 3 source
  cycles plus 4 destination periods.
- Destination pulses are one cycle wide and at least seven destination
  periods apart, the four-period pulse and gap less one period of sampling.
- A strobe held high, or strobes on alternate source cycles, give at least
  one pulse and no more pulses than rising edges. Every strobe is followed by
  a pulse whose source pulse began at most STRETCH source cycles before it.
- Strobes spaced 2 x STRETCH + 2 source cycles or more apart each give one
  pulse.
- A source reset while the pulse is high gives no pulse at the fall. The cut
  pulse must still be seen when it was high for more than one destination
  period before the reset.

## Known misses

| Case | Cause |
|---|---|
| trace_changes_event_only | With changes-only set, me_trace compares a sample with the last valid sample. The specification compares it with the entry stored before, which holds zero data when it is an event-only entry. |
| trace_stray_core | me_trace ORs the core tap bus into the data of groups 8 to 10, so a core bus that is not zero while a snapshot group is selected corrupts the entry. Only the gating of each core group by its select bit keeps the bus zero in the estimator. |
