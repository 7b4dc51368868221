# Four-state run of the smoke case

`make four-state` elaborates the RTL in yosys and runs the `smoke` case in
Icarus with the output monitor (see the Four-state check in the
verification document).

## Cause

At `bae27f8` the elaboration first failed, because `cells_bb.v` of the
installed yosys no longer declares DP16KD. With the primitives declared
through `scripts/primitives.py`, as the other flows do, the run finished with
no unknown output but no frame on any subcarrier.

```
ERROR [35.910 us] subcarrier 0 frame 0 (mfc 5, 116 beats, err 0, full) never seen
four-state: 18265 samples, out_clk_p from 1.000 us, bus from 10.180 us, irq_n and spi_miso from 10.180 us, 0 unknown
```

A probe of every register with a power-on value, 32 us after the link
clocks started, found these unknown for good: the request toggles of the
`QUALIFY_TIME`, report, input check word, counter, lane map and output check
word crossings, `pulse_toggle` with the stretch counter and
`core_reset_request`, `qualify_limit`, and the tick and snapshot start
counts with their Gray crossings. Each samples logic with an asynchronous
reset on the first edge of its clock. In the elaboration that logic takes
its reset value only at that edge, whereas the device holds it from
configuration.

## Fix

A handshake takes a send only while its source domain is out of reset.
`CONTROL.core_reset`, `QUALIFY_TIME` and the output check word send register
have power-on values equal to their reset values. The tick and snapshot start
counts count only outside the pin reset. None of these changes the device's
behaviour.

| Run | Frames shown | Unknown samples after arming |
|---|---|---|
| `bae27f8` with the primitives fix | 0 of 12 | 0 |
| `0673555` | 12 of 12 | 0 |
| `11ea9f9` | 0 of 12 | 436 |
| `b1ebdbf`, in the release run | 12 of 12 | 0 |

At `0673555` Icarus ran the 69 us of the case in 150 s (125 s on the identical logic before two comments were edited). The monitor still
counts 270 unknown samples before each domain's reset request first falls,
which it does not fail on. Which of the protected toggles alone would have
stopped the frames was not tried one at a time. The held data registers of
the link-side crossings can take unknown data during the link reset, which
no receiver reads, because the request does not toggle.

At `11ea9f9` the local copy of the configuration reset in `link_host` had no
power-on value. Before the pin reset first asserted it, core clock edges
sampled it unknown, and the configuration handshake's request toggle became
unknown and stayed so, so the link trackers took unknown settings and the
bus showed unknown valid flags from 37.86 us on. `b1ebdbf` gives the copy a
power-on value of 1, and the release run passed with 19,480 samples and none
unknown after reset.
