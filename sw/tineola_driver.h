/* Tineola host driver */

#ifndef TINEOLA_DRIVER_H
#define TINEOLA_DRIVER_H

#include <stddef.h>
#include <stdint.h>

#include "tineola_regs.h"

#ifdef __cplusplus
extern "C" {
#endif

#define TINEOLA_LANES 16u
#define TINEOLA_SUBCARRIERS 4u
#define TINEOLA_TAPS 256u
#define TINEOLA_SNAPSHOT_RAW_WORDS 4096u

/* Line card services. wait_us waits the given time (0 for none) and
   returns the microsecond clock after the wait. */
typedef struct tineola_hooks {
  void *user;
  uint32_t (*read)(void *user, uint16_t address);
  void (*write)(void *user, uint16_t address, uint32_t value);
  uint64_t (*wait_us)(void *user, uint32_t microseconds);
} tineola_hooks;

/* A timeout_us counts from the call. A procedure that times out returns
   within one register access of it, because every access and every wait is
   made only while time is left. */
enum tineola_result {
  TINEOLA_OK = 0,
  TINEOLA_PARTIAL = 1,
  TINEOLA_TIMEOUT = -1,
  TINEOLA_NO_DEVICE = -2,
  TINEOLA_BAD_ARGUMENT = -3,
  TINEOLA_FAILED = -4
};

/* Power-up configuration. A zero field selects the register's reset value,
   except the masks and targets, which are written as given. */
typedef struct tineola_config {
  uint16_t frame_length;
  uint16_t qualify_time;
  uint32_t thresholds;
  uint16_t skew_limit;
  uint32_t tick_period;
  uint8_t tick_pin;
  uint8_t start_value_enable;
  uint8_t start_value;
  uint8_t irq_enable;
  uint16_t disable_mask;
  uint16_t dv_gate_mask;
  uint16_t err_gate_mask;
  int8_t target[TINEOLA_LANES];
} tineola_config;

/* Placement rule of a trained lane */
enum tineola_rule {
  TINEOLA_RULE_NOT_TRAINED = 0,
  TINEOLA_RULE_BOUNDED = 1,
  TINEOLA_RULE_ONE_ZONE = 2
};

/* State of one tap as a reading found it */
enum tineola_tap {
  TINEOLA_TAP_UNKNOWN = 0,
  TINEOLA_TAP_OPEN_EVEN = 1,
  TINEOLA_TAP_OPEN_ODD = 2,
  TINEOLA_TAP_CLOSED = 3
};

/* Margin is in taps from the target to the nearest zone of either clock
   edge as the rule places the zones, before the budget's charges.
   placed_end is 1 for a bounded lane whose run ends at a zone of the edge
   without the sign that was placed rather than read. */
typedef struct tineola_lane_training {
  int8_t target;
  uint8_t rule;
  int16_t margin;
  int16_t low_end;
  int16_t high_end;
  uint16_t readings;
  uint16_t voided;
  uint8_t placed_end;
} tineola_lane_training;

/* untrained lists the lanes of the mask left at target 0. bit_taps is the
   bit in taps that placed the one-zone lanes, measured or
   nominal. duty_taps is the per-subcarrier duty-cycle offset in taps, signed
   as the falling edge's zone lies above (+) or below (-) the rising edge's. */
typedef struct tineola_training {
  tineola_lane_training lane[TINEOLA_LANES];
  uint16_t bit_taps;
  uint8_t bit_measured;
  uint8_t duty_measured;
  int16_t duty_taps[TINEOLA_SUBCARRIERS];
  uint32_t steps;
  uint32_t elapsed_us;
  uint16_t untrained;
} tineola_training;

/* Readings of a partial scan, indexed by tap - low */
typedef struct tineola_scan {
  int16_t low;
  int16_t high;
  uint8_t state[TINEOLA_LANES][TINEOLA_TAPS];
} tineola_scan;

/* Sticky events of one interrupt, lane masks and a subcarrier mask */
typedef struct tineola_events {
  uint16_t overflow;
  uint16_t mismatch;
  uint16_t lock_lost;
  uint16_t slip;
  uint8_t clock_lost;
  uint8_t link_down;
} tineola_events;

/* Outcome of a recovery */
typedef struct tineola_recovery {
  uint8_t relocked;
  uint8_t clock_missing;
  uint16_t disabled;
  uint16_t enabled;
  uint16_t slipped;
} tineola_recovery;

/* Check word comparison over the lanes of a mask */
typedef struct tineola_check {
  uint16_t compared;
  uint16_t mismatched;
  uint32_t pairs[TINEOLA_LANES];
  uint32_t failures[TINEOLA_LANES];
} tineola_check;

/* Counters and raw check words of each lane of a mask, each lane from one
   tick interval, tick giving its label. repeated counts lane reads made
   again after a label changed during them. */
typedef struct tineola_counters {
  uint8_t tick[TINEOLA_LANES];
  uint16_t repeated;
  uint32_t value[TINEOLA_LANES][TINEOLA_COUNTER_INDEX_COUNT];
  uint32_t in_check[TINEOLA_LANES];
  uint32_t out_check[TINEOLA_LANES];
} tineola_counters;

#define TINEOLA_REFINE_DEPTH 16u

/* Scan state of one lane during a training or a partial scan */
typedef struct tineola_lane_scan {
  int16_t low;
  int16_t top;
  int16_t planned;
  int16_t written;
  int16_t coarse;
  int16_t refine_low[TINEOLA_REFINE_DEPTH];
  int16_t refine_high[TINEOLA_REFINE_DEPTH];
  uint8_t depth;
  uint8_t refining;
  uint8_t done;
  uint8_t rewrite;
  uint16_t readings;
  uint16_t voided;
} tineola_lane_scan;

/* Owned by the caller, no other driver state. tap_state is indexed by
   tap + 128. */
typedef struct tineola_context {
  tineola_hooks hooks;
  uint32_t control;
  uint32_t start;
  uint16_t frame_length;
  uint8_t loss_frames;
  uint16_t lane_control[TINEOLA_LANES];
  uint8_t commit_tick[TINEOLA_SUBCARRIERS];
  uint8_t committed;
  uint8_t skip_pending;
  uint16_t auto_disabled;
  tineola_lane_scan scan[TINEOLA_LANES];
  uint8_t tap_state[TINEOLA_LANES][TINEOLA_TAPS];
} tineola_context;

/* Size of the context, for callers that allocate it without this header */
size_t tineola_context_size(void);

int tineola_init(tineola_context *context, const tineola_hooks *hooks);
uint32_t tineola_frame_us(const tineola_context *context, uint32_t frames);

/* power-up and configuration */
int tineola_power_up(tineola_context *context, const tineola_config *config, uint32_t timeout_us);

/* delay training */
int tineola_train(tineola_context *context, uint16_t lane_mask, tineola_training *training);
int tineola_scan_taps(tineola_context *context, uint16_t lane_mask, int8_t low, int8_t high,
                      tineola_scan *scan);
int tineola_set_targets(tineola_context *context, uint16_t lane_mask,
                        const int8_t target[TINEOLA_LANES], uint32_t timeout_us);

/* start and lock monitoring */
int tineola_arm(tineola_context *context);
int tineola_wait_committed(tineola_context *context, uint8_t subcarrier_mask, uint32_t timeout_us);
int tineola_service_interrupt(tineola_context *context, tineola_events *events);

/* gating and the disable mask */
int tineola_set_lane_control(tineola_context *context, unsigned lane, uint8_t disable,
                             uint8_t dv_gate, uint8_t err_gate);
int tineola_set_disable_mask(tineola_context *context, uint16_t disable_mask);

/* mode change, to 6,144 or 4,096 symbols or a test length */
int tineola_change_mode(tineola_context *context, uint16_t frame_length, uint32_t timeout_us);

/* tick and check words, counters */
int tineola_compare_check_words(tineola_context *context, uint16_t lane_mask, uint32_t intervals,
                                uint32_t timeout_us, tineola_check *check);
int tineola_read_counters(tineola_context *context, uint16_t lane_mask, tineola_counters *counters);

/* snapshot */
int tineola_snapshot_capture(tineola_context *context, uint32_t timeout_us, uint8_t *done_mask);
int tineola_snapshot_read(tineola_context *context, unsigned lane,
                          uint8_t raw[TINEOLA_SNAPSHOT_RAW_WORDS]);

/* recovery from a lost clock, a dead lane or a slip */
int tineola_recover(tineola_context *context, const tineola_events *events, uint32_t timeout_us,
                    tineola_recovery *recovery);

#ifdef __cplusplus
}
#endif

#endif
