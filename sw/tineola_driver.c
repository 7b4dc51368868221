/* Tineola host driver */

#include <stddef.h>
#include <stdint.h>
#include <string.h>

#include "tineola_driver.h"
#include "tineola_regs.h"

#define NOMINAL_BIT_TAPS 80
#define COARSE_TAPS 4
/* Widest transition zone, an assumed front-end figure (300 ps). Half of
   it stands for a zone whose width no lane of the subcarrier shows. */
#define WIDEST_ZONE_TAPS 12
#define SETTLE_FRAMES 8u
#define READING_FRAMES 1u
#define RELOCK_FRAMES 8u
#define MAX_VOIDED 32u
#define NO_TAP (-1000)
#define TAP_INDEX(tap) ((unsigned)((tap) + 128))
#define STEP_VOID 0xFFu
#define STEP_OUTSIDE 0xFEu
#define MAX_CROSSINGS 16
#define COUNTER_ATTEMPTS 4u
#define STICKY_MASK                                                                                \
  (TINEOLA_LANE_STATUS_OVERFLOW_MASK | TINEOLA_LANE_STATUS_MISMATCH_MASK |                         \
   TINEOLA_LANE_STATUS_LOCK_LOST_MASK | TINEOLA_LANE_STATUS_SLIP_MASK)
#define SC_UP_MASK (TINEOLA_SC_STATUS_CLOCK_GOOD_MASK | TINEOLA_SC_STATUS_LINK_READY_MASK)

/* Zone crossing of one lane. first is the first closed tap, or the first
   tap of the new parity for a crossing of no width; next is the first open
   tap after it. */
typedef struct crossing {
  int first;
  int next;
  uint8_t before;
  uint8_t after;
} crossing;

static uint32_t reg_read(tineola_context *context, uint16_t address)
{
  return context->hooks.read(context->hooks.user, address);
}

static void reg_write(tineola_context *context, uint16_t address, uint32_t value)
{
  context->hooks.write(context->hooks.user, address, value);
}

static uint64_t now_us(tineola_context *context)
{
  return context->hooks.wait_us(context->hooks.user, 0u);
}

static uint64_t pause_us(tineola_context *context, uint32_t microseconds)
{
  return context->hooks.wait_us(context->hooks.user, microseconds);
}

/* Whether a deadline has passed. A timed procedure asks before each access,
   so it ends no later than one access past its limit. */
static int expired(tineola_context *context, uint64_t deadline)
{
  return now_us(context) >= deadline;
}

/* Wait, cut to the time left, and say whether time is left after it */
static int pause_within(tineola_context *context, uint64_t deadline, uint32_t microseconds)
{
  uint64_t now = now_us(context);

  if (now >= deadline)
    return 0;
  if (microseconds > deadline - now)
    microseconds = (uint32_t)(deadline - now);
  return pause_us(context, microseconds) < deadline;
}

static int8_t trim_offset(uint32_t value)
{
  return (int8_t)(uint8_t)TINEOLA_FIELD_GET(value, DELAY_TRIM_OFFSET);
}

static uint8_t lanes_to_subcarriers(uint16_t lanes)
{
  uint8_t subcarriers = 0;
  unsigned s;

  for (s = 0; s < TINEOLA_SUBCARRIERS; s++)
    if ((lanes >> (4u * s)) & 0xFu)
      subcarriers |= (uint8_t)(1u << s);
  return subcarriers;
}

static int floor_half(int value)
{
  return value >= 0 ? value / 2 : -((1 - value) / 2);
}

static int interval_distance(int point, int low, int high)
{
  if (point < low)
    return low - point;
  if (point > high)
    return point - high;
  return 0;
}

size_t tineola_context_size(void)
{
  return sizeof(tineola_context);
}

int tineola_init(tineola_context *context, const tineola_hooks *hooks)
{
  unsigned lane;

  if (!context || !hooks || !hooks->read || !hooks->write || !hooks->wait_us)
    return TINEOLA_BAD_ARGUMENT;

  memset(context, 0, sizeof(*context));
  context->hooks = *hooks;
  context->control = TINEOLA_CONTROL_RESET_VALUE;
  context->start = TINEOLA_START_RESET_VALUE;
  context->frame_length = (uint16_t)TINEOLA_FRAME_LENGTH_VALUE_RESET;
  context->loss_frames = (uint8_t)TINEOLA_THRESHOLDS_LOSS_FRAMES_RESET;
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    context->lane_control[lane] = (uint16_t)TINEOLA_LANE_CONTROL_RESET_VALUE;
  return TINEOLA_OK;
}

uint32_t tineola_frame_us(const tineola_context *context, uint32_t frames)
{
  uint64_t nanoseconds = (uint64_t)frames * context->frame_length * 8u;

  return (uint32_t)((nanoseconds + 999u) / 1000u);
}

static uint32_t poll_us(const tineola_context *context)
{
  uint32_t interval = tineola_frame_us(context, 1u) / 4u;

  return interval ? interval : 1u;
}

static void load_timing(tineola_context *context)
{
  uint32_t loss;

  context->frame_length = (uint16_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_FRAME_LENGTH),
                                                      FRAME_LENGTH_VALUE);
  loss = TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_THRESHOLDS), THRESHOLDS_LOSS_FRAMES);
  context->loss_frames = (uint8_t)(loss ? loss : 1u);
}

/* Record a commit seen in an SC_STATUS read, with the tick it came in */
static void track_commit(tineola_context *context, unsigned subcarrier, uint32_t status)
{
  uint8_t bit = (uint8_t)(1u << subcarrier);

  if (!(status & TINEOLA_SC_STATUS_COMMITTED_MASK)) {
    context->committed &= (uint8_t)~bit;
    return;
  }
  if (context->committed & bit)
    return;
  context->commit_tick[subcarrier] =
      (uint8_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_TICK_COUNT), TICK_COUNT_VALUE);
  context->committed |= bit;
  context->skip_pending |= bit;
}

static void clear_sticky(tineola_context *context, uint16_t lane_mask, uint32_t bits)
{
  unsigned lane;
  uint32_t status;

  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!((lane_mask >> lane) & 1u))
      continue;
    status = reg_read(context, tineola_reg_lane_status(lane)) & bits;
    if (status)
      reg_write(context, tineola_reg_lane_status(lane), status);
  }
}

/* Power-up and configuration */

int tineola_power_up(tineola_context *context, const tineola_config *config, uint32_t timeout_us)
{
  uint64_t deadline;
  uint32_t value;
  unsigned lane;

  if (!context || !config)
    return TINEOLA_BAD_ARGUMENT;

  /* wait for the core */
  deadline = now_us(context) + timeout_us;
  for (;;) {
    if (expired(context, deadline))
      return TINEOLA_NO_DEVICE;
    value = reg_read(context, TINEOLA_REG_DEVICE_ID);
    if (TINEOLA_FIELD_GET(value, DEVICE_ID_DESIGN) == TINEOLA_DEVICE_ID_DESIGN_RESET)
      break;
    if (!pause_within(context, deadline, 10u))
      return TINEOLA_NO_DEVICE;
  }

  /* hold every link domain */
  context->control = TINEOLA_CONTROL_AUTO_START_MASK | TINEOLA_FIELD_SET(CONTROL_TICK_PIN, config->tick_pin ? 1u : 0u);
  reg_write(context, TINEOLA_REG_CONTROL, context->control | TINEOLA_CONTROL_LINK_RESET_MASK);

  /* link configuration, qualification time before the frame length */
  reg_write(context, TINEOLA_REG_QUALIFY_TIME,
            config->qualify_time ? config->qualify_time : TINEOLA_QUALIFY_TIME_VALUE_RESET);
  reg_write(context, TINEOLA_REG_FRAME_LENGTH,
            config->frame_length ? config->frame_length : TINEOLA_FRAME_LENGTH_VALUE_RESET);
  reg_write(context, TINEOLA_REG_THRESHOLDS,
            config->thresholds ? config->thresholds : TINEOLA_THRESHOLDS_RESET_VALUE);
  reg_write(context, TINEOLA_REG_SKEW_LIMIT,
            config->skew_limit ? config->skew_limit : TINEOLA_SKEW_LIMIT_VALUE_RESET);
  reg_write(context, TINEOLA_REG_TICK_PERIOD,
            config->tick_period ? config->tick_period : TINEOLA_TICK_PERIOD_VALUE_RESET);
  context->start = TINEOLA_FIELD_SET(START_VALUE, config->start_value) |
                   TINEOLA_FIELD_SET(START_VALUE_ENABLE, config->start_value_enable ? 1u : 0u);
  reg_write(context, TINEOLA_REG_START, context->start);

  /* lanes */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    context->lane_control[lane] =
        (uint16_t)(TINEOLA_FIELD_SET(LANE_CONTROL_DISABLE, (config->disable_mask >> lane) & 1u) |
                   TINEOLA_FIELD_SET(LANE_CONTROL_DV_GATE, (config->dv_gate_mask >> lane) & 1u) |
                   TINEOLA_FIELD_SET(LANE_CONTROL_ERR_GATE, (config->err_gate_mask >> lane) & 1u));
    reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);
    reg_write(context, tineola_reg_delay_trim(lane),
              TINEOLA_FIELD_SET(DELAY_TRIM_TARGET, (uint8_t)config->target[lane]));
  }
  context->auto_disabled = 0;
  load_timing(context);

  /* release, interrupt on */
  if (config->irq_enable)
    context->control |= TINEOLA_CONTROL_IRQ_ENABLE_MASK;
  reg_write(context, TINEOLA_REG_CONTROL, context->control);
  reg_write(context, TINEOLA_REG_CORE_STATUS, TINEOLA_CORE_STATUS_RESET_SEEN_MASK);
  context->committed = 0;
  context->skip_pending = 0;
  return TINEOLA_OK;
}

/* Targets */

static int wait_targets(tineola_context *context, uint16_t lane_mask, const int8_t target[TINEOLA_LANES],
                        uint64_t deadline)
{
  uint16_t pending = lane_mask;
  uint32_t value;
  unsigned lane;

  for (;;) {
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((pending >> lane) & 1u))
        continue;
      if (expired(context, deadline))
        return TINEOLA_TIMEOUT;
      value = reg_read(context, tineola_reg_delay_trim(lane));
      if (value & TINEOLA_DELAY_TRIM_BUSY_MASK)
        continue;
      if (trim_offset(value) == target[lane])
        pending &= (uint16_t)~(1u << lane);
      else if (value & TINEOLA_DELAY_TRIM_CFLAG_MASK)
        return TINEOLA_FAILED;
    }
    if (!pending)
      return TINEOLA_OK;
    if (!pause_within(context, deadline, poll_us(context)))
      return TINEOLA_TIMEOUT;
  }
}

int tineola_set_targets(tineola_context *context, uint16_t lane_mask, const int8_t target[TINEOLA_LANES],
                        uint32_t timeout_us)
{
  uint64_t deadline;
  unsigned lane;

  if (!context || !target)
    return TINEOLA_BAD_ARGUMENT;
  deadline = now_us(context) + timeout_us;
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!((lane_mask >> lane) & 1u))
      continue;
    if (expired(context, deadline))
      return TINEOLA_TIMEOUT;
    reg_write(context, tineola_reg_delay_trim(lane), TINEOLA_FIELD_SET(DELAY_TRIM_TARGET, (uint8_t)target[lane]));
  }
  return wait_targets(context, lane_mask, target, deadline);
}

/* One reading of every active lane */

static void take_reading(tineola_context *context, uint16_t active, uint8_t result[TINEOLA_LANES])
{
  uint64_t lock_end[TINEOLA_LANES];
  uint64_t deadline;
  uint64_t now;
  uint16_t pending;
  uint16_t waiting;
  uint16_t watching;
  uint16_t lost = 0;
  uint32_t value;
  uint32_t epoch;
  unsigned lane;
  unsigned s;
  tineola_lane_scan *scan;

  for (lane = 0; lane < TINEOLA_LANES; lane++)
    result[lane] = STEP_VOID;

  /* move the lanes whose target changes */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    scan = &context->scan[lane];
    if (!((active >> lane) & 1u) || (scan->planned == scan->written && !scan->rewrite))
      continue;
    reg_write(context, tineola_reg_delay_trim(lane), TINEOLA_FIELD_SET(DELAY_TRIM_TARGET, (uint8_t)scan->planned));
    scan->written = scan->planned;
    scan->rewrite = 0;
  }

  /* wait for busy clear and offset on target */
  pending = active;
  deadline = now_us(context) + tineola_frame_us(context, 2u) + 20u;
  while (pending) {
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((pending >> lane) & 1u))
        continue;
      value = reg_read(context, tineola_reg_delay_trim(lane));
      if (!(value & TINEOLA_DELAY_TRIM_BUSY_MASK) && trim_offset(value) == context->scan[lane].planned)
        pending &= (uint16_t)~(1u << lane);
    }
    if (!pending || pause_us(context, poll_us(context)) < deadline)
      continue;

    /* A walk that stopped at an end of the range with cflag is a tap
       outside it. Any other miss voids the step and writes the target
       again, because a write during a core reset is refused. */
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((pending >> lane) & 1u))
        continue;
      value = reg_read(context, tineola_reg_delay_trim(lane));
      if (!(value & TINEOLA_DELAY_TRIM_BUSY_MASK) && (value & TINEOLA_DELAY_TRIM_CFLAG_MASK))
        result[lane] = STEP_OUTSIDE;
      context->scan[lane].rewrite = 1;
    }
    active &= (uint16_t)~pending;
    break;
  }
  if (!active)
    return;

  /* mark the core reset and the epoch */
  reg_write(context, TINEOLA_REG_CORE_STATUS, TINEOLA_CORE_STATUS_RESET_SEEN_MASK);
  epoch = TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_FRAME_LENGTH), FRAME_LENGTH_VALUE);

  /* restart acquisition, so no lock is carried over from the last tap */
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((active >> lane) & 1u)
      reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane] | TINEOLA_LANE_CONTROL_LANE_RESET_MASK);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((active >> lane) & 1u)
      reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((active >> lane) & 1u)
      reg_write(context, tineola_reg_lane_status(lane), TINEOLA_LANE_STATUS_LOCK_LOST_MASK);

  /* wait for lock, then watch each lane from its own lock */
  waiting = active;
  watching = 0;
  deadline = now_us(context) + tineola_frame_us(context, (uint32_t)context->loss_frames + SETTLE_FRAMES);
  while (waiting | watching) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      uint16_t lanes = (uint16_t)(0xFu << (4u * s));

      if (!((waiting | watching) & lanes))
        continue;
      value = reg_read(context, tineola_reg_sc_status(s));
      if ((value & SC_UP_MASK) != SC_UP_MASK) {
        lost |= (uint16_t)(active & lanes);
        waiting &= (uint16_t)~lanes;
        watching &= (uint16_t)~lanes;
        continue;
      }
      now = now_us(context);
      for (lane = 4u * s; lane < 4u * s + 4u; lane++) {
        if (((waiting >> lane) & 1u) && ((TINEOLA_FIELD_GET(value, SC_STATUS_LOCKED) >> (lane % 4u)) & 1u)) {
          waiting &= (uint16_t)~(1u << lane);
          watching |= (uint16_t)(1u << lane);
          lock_end[lane] = now + tineola_frame_us(context, (uint32_t)context->loss_frames + READING_FRAMES);
        }
      }
    }

    now = now_us(context);
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (((waiting >> lane) & 1u) && now >= deadline) {
        result[lane] = TINEOLA_TAP_CLOSED;
        waiting &= (uint16_t)~(1u << lane);
      }
      if (((watching >> lane) & 1u) && now >= lock_end[lane]) {
        value = reg_read(context, tineola_reg_lane_status(lane));
        if ((value & TINEOLA_LANE_STATUS_LOCKED_MASK) && !(value & TINEOLA_LANE_STATUS_LOCK_LOST_MASK))
          result[lane] = (TINEOLA_FIELD_GET(value, LANE_STATUS_ROTATION) & 1u) ? TINEOLA_TAP_OPEN_ODD
                                                                                 : TINEOLA_TAP_OPEN_EVEN;
        else
          result[lane] = TINEOLA_TAP_CLOSED;
        watching &= (uint16_t)~(1u << lane);
      }
    }
    if (waiting | watching)
      pause_us(context, poll_us(context));
  }

  /* end checks */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!((active >> lane) & 1u))
      continue;
    value = reg_read(context, tineola_reg_delay_trim(lane));
    if ((value & TINEOLA_DELAY_TRIM_BUSY_MASK) || trim_offset(value) != context->scan[lane].planned) {
      lost |= (uint16_t)(1u << lane);
      context->scan[lane].rewrite = 1;
    }
  }
  if (reg_read(context, TINEOLA_REG_CORE_STATUS) & TINEOLA_CORE_STATUS_RESET_SEEN_MASK)
    lost = active;
  value = TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_FRAME_LENGTH), FRAME_LENGTH_VALUE);
  if (value != epoch) {
    context->frame_length = (uint16_t)value;
    lost = active;
  }
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lost >> lane) & 1u)
      result[lane] = STEP_VOID;
}

/* Scan planning */

static void push_refine(tineola_context *context, unsigned lane, int low, int high)
{
  tineola_lane_scan *scan = &context->scan[lane];
  const uint8_t *state = context->tap_state[lane];

  if (high - low < 2 || state[TAP_INDEX(low)] == state[TAP_INDEX(high)] || scan->depth >= TINEOLA_REFINE_DEPTH)
    return;
  scan->refine_low[scan->depth] = (int16_t)low;
  scan->refine_high[scan->depth] = (int16_t)high;
  scan->depth++;
}

/* Record a reading and queue the halving of any boundary it shows */
static void record_tap(tineola_context *context, unsigned lane, uint8_t state)
{
  tineola_lane_scan *scan = &context->scan[lane];
  int tap = scan->planned;
  int low;
  int high;
  int previous;

  context->tap_state[lane][TAP_INDEX(tap)] = state;
  if (scan->refining) {
    scan->depth--;
    low = scan->refine_low[scan->depth];
    high = scan->refine_high[scan->depth];
    push_refine(context, lane, tap, high);
    push_refine(context, lane, low, tap);
    return;
  }
  for (previous = tap - 1; previous >= scan->low; previous--)
    if (context->tap_state[lane][TAP_INDEX(previous)] != TINEOLA_TAP_UNKNOWN)
      break;
  if (previous >= scan->low)
    push_refine(context, lane, previous, tap);
}

static void plan_next(tineola_context *context, unsigned lane)
{
  tineola_lane_scan *scan = &context->scan[lane];

  if (scan->depth > 0) {
    scan->planned = (int16_t)(scan->refine_low[scan->depth - 1] +
                              (scan->refine_high[scan->depth - 1] - scan->refine_low[scan->depth - 1]) / 2);
    scan->refining = 1;
  } else if (scan->coarse < scan->top) {
    scan->coarse = (int16_t)(scan->coarse + COARSE_TAPS > scan->top ? scan->top : scan->coarse + COARSE_TAPS);
    scan->planned = scan->coarse;
    scan->refining = 0;
  } else {
    scan->done = 1;
  }
}

/* Walk every masked lane to one end of the range and read where it stops */
static uint16_t find_end(tineola_context *context, uint16_t lane_mask, int8_t target, int top)
{
  uint64_t deadline;
  uint16_t pending = lane_mask;
  uint32_t value;
  unsigned lane;

  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lane_mask >> lane) & 1u)
      reg_write(context, tineola_reg_delay_trim(lane), TINEOLA_FIELD_SET(DELAY_TRIM_TARGET, (uint8_t)target));
  deadline = now_us(context) + tineola_frame_us(context, 2u) + 50u;
  for (;;) {
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((pending >> lane) & 1u))
        continue;
      value = reg_read(context, tineola_reg_delay_trim(lane));
      if ((value & TINEOLA_DELAY_TRIM_BUSY_MASK) || !(value & TINEOLA_DELAY_TRIM_CFLAG_MASK))
        continue;

      /* a cflag left from the other end is stale */
      if (top ? trim_offset(value) <= context->scan[lane].low : trim_offset(value) > 0)
        continue;
      if (top)
        context->scan[lane].top = trim_offset(value);
      else
        context->scan[lane].low = trim_offset(value);
      context->scan[lane].written = trim_offset(value);
      pending &= (uint16_t)~(1u << lane);
    }
    if (!pending || pause_us(context, poll_us(context)) >= deadline)
      break;
  }
  return (uint16_t)(lane_mask & ~pending);
}

/* Run lock-step readings until every lane is done or gives up */
static uint32_t run_readings(tineola_context *context, uint16_t lane_mask, tineola_scan *partial)
{
  uint8_t result[TINEOLA_LANES];
  uint16_t active;
  uint32_t steps = 0;
  unsigned lane;
  tineola_lane_scan *scan;

  for (;;) {
    active = 0;
    for (lane = 0; lane < TINEOLA_LANES; lane++)
      if (((lane_mask >> lane) & 1u) && !context->scan[lane].done)
        active |= (uint16_t)(1u << lane);
    if (!active)
      break;

    take_reading(context, active, result);
    steps++;
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((active >> lane) & 1u))
        continue;
      scan = &context->scan[lane];
      scan->readings++;
      if (result[lane] == STEP_VOID || (result[lane] == STEP_OUTSIDE && !partial)) {
        scan->voided++;
        if (scan->voided > MAX_VOIDED)
          scan->done = 1;
        continue;
      }
      if (partial) {
        if (result[lane] != STEP_OUTSIDE)
          partial->state[lane][scan->planned - partial->low] = result[lane];
        if (scan->planned >= partial->high)
          scan->done = 1;
        else
          scan->planned++;
        continue;
      }
      record_tap(context, lane, result[lane]);
      plan_next(context, lane);
    }
  }
  return steps;
}

/* Fill the taps between two like readings and list the crossings. A change
   of parity between adjacent open taps is a crossing of no width. */
static int find_crossings(tineola_context *context, unsigned lane, crossing list[MAX_CROSSINGS])
{
  const tineola_lane_scan *scan = &context->scan[lane];
  uint8_t *state = context->tap_state[lane];
  uint8_t parity = TINEOLA_TAP_UNKNOWN;
  int count = 0;
  int closed = 0;
  int last = NO_TAP;
  int tap;
  int fill;

  for (tap = scan->low; tap <= scan->top; tap++) {
    if (state[TAP_INDEX(tap)] == TINEOLA_TAP_UNKNOWN)
      continue;
    if (last != NO_TAP && state[TAP_INDEX(last)] == state[TAP_INDEX(tap)])
      for (fill = last + 1; fill < tap; fill++)
        state[TAP_INDEX(fill)] = state[TAP_INDEX(tap)];
    last = tap;
  }

  for (tap = scan->low; tap <= scan->top; tap++) {
    uint8_t here = state[TAP_INDEX(tap)];

    if (here == TINEOLA_TAP_UNKNOWN)
      continue;
    if (here == TINEOLA_TAP_CLOSED) {
      if (!closed && count < MAX_CROSSINGS) {
        closed = 1;
        list[count].first = tap == scan->low ? NO_TAP : tap;
        list[count].next = NO_TAP;
        list[count].before = parity;
        list[count].after = TINEOLA_TAP_UNKNOWN;
        count++;
      }
      continue;
    }
    if (closed) {
      list[count - 1].next = tap;
      list[count - 1].after = here;
      closed = 0;
    } else if (parity != TINEOLA_TAP_UNKNOWN && here != parity && count < MAX_CROSSINGS) {
      list[count].first = tap;
      list[count].next = tap;
      list[count].before = parity;
      list[count].after = here;
      count++;
    }
    parity = here;
  }
  return count;
}

static int magnitude(int value)
{
  return value < 0 ? -value : value;
}

static int is_closed(const crossing *item)
{
  return item->first == NO_TAP || item->first != item->next;
}

static int is_whole(const crossing *item)
{
  return item->first != NO_TAP && item->next != NO_TAP;
}

/* Middle of a crossing in half taps */
static int middle2(const crossing *item)
{
  return item->first + item->next - 1;
}

/* Taps by which the zones of a closed crossing reach past its closed taps.
   When the edge without the sign crosses first, the lane reads closed only
   where both edges are in their zones, so each zone reaches one duty offset
   beyond the closed taps on its own side. The rotation parity names the edge
   that carries the sign, and the sign of the duty offset was measured with
   the same parity, so the order needs no assumption about which parity is
   the rising edge. */
static int zone_overhang(const crossing *item, int duty)
{
  int sign_even;

  if (!duty || !is_closed(item))
    return 0;
  if (item->before != TINEOLA_TAP_UNKNOWN)
    sign_even = item->before == TINEOLA_TAP_OPEN_EVEN;
  else if (item->after != TINEOLA_TAP_UNKNOWN)
    sign_even = item->after == TINEOLA_TAP_OPEN_ODD;
  else
    return 0;
  return sign_even == (duty > 0) ? 0 : magnitude(duty);
}

/* Bounded rule: the widest open run between two crossings that were read,
   with the zones of the edge without the sign placed at both ends. A run
   with no crossing read at one end is left to the one-zone rule, because an
   end placed one bit from the only crossing carries the spread of the step
   over that bit. */
static int place_bounded(const tineola_lane_scan *scan, const crossing *list, int count, int bit, int duty,
                         tineola_lane_training *lane)
{
  int overhang;
  int best_low = NO_TAP;
  int best_high = NO_TAP;
  int best_placed = 0;
  int low;
  int high;
  int other_zone;
  int placed;
  int i;

  for (i = 0; i + 1 < count; i++) {
    /* bound the run after crossing i by the sign edge */
    low = list[i].next;
    high = list[i + 1].first - 1;
    placed = 0;
    if (low == NO_TAP)
      continue;

    /* extend closed crossings of the other edge order by the duty offset */
    overhang = zone_overhang(&list[i], duty);
    if (overhang) {
      low += overhang;
      placed = 1;
    }
    overhang = zone_overhang(&list[i + 1], duty);
    if (overhang) {
      high -= overhang;
      placed = 1;
    }

    /* place the zones of the edge without the sign */
    if (!is_closed(&list[i])) {
      if (i > 0 && is_closed(&list[i - 1]) && list[i - 1].next != NO_TAP)
        low = list[i - 1].next + bit;
      else if (is_closed(&list[i + 1]) && list[i + 1].next != NO_TAP)
        low = list[i + 1].next - bit;
      else
        low = list[i].first + WIDEST_ZONE_TAPS;
      placed = 1;
    }
    other_zone = NO_TAP;
    if (list[i].first != NO_TAP)
      other_zone = list[i].first + bit;
    else if (i + 2 < count && list[i + 2].first != NO_TAP)
      other_zone = list[i + 2].first - bit;
    if (other_zone == NO_TAP && !is_closed(&list[i + 1]))
      continue;
    if (other_zone != NO_TAP && other_zone - 1 < high) {
      high = other_zone - 1;
      placed = 1;
    }

    /* a centre only between bounds inside the range */
    if (high > scan->top || high < low)
      continue;
    if (best_low == NO_TAP || high - low > best_high - best_low) {
      best_low = low;
      best_high = high;
      best_placed = placed;
    }
  }
  if (best_low == NO_TAP)
    return 0;

  lane->target = (int8_t)(best_low + (best_high - best_low) / 2);
  lane->low_end = (int16_t)best_low;
  lane->high_end = (int16_t)best_high;
  lane->margin = (int16_t)(lane->target - best_low < best_high - lane->target ? lane->target - best_low
                                                                              : best_high - lane->target);
  lane->rule = TINEOLA_RULE_BOUNDED;
  lane->placed_end = (uint8_t)best_placed;
  return 1;
}

/* Whether an open run holds half a bit and a target inside the range */
static int side_holds(const tineola_lane_scan *scan, int low, int high, int target2, int bit)
{
  int target = floor_half(target2);

  return 2 * (high - low + 1) >= bit && target >= scan->low && target <= scan->top;
}

/* One-zone rule: half a bit from the middle of a whole crossing, on the side
   whose open run is at least half a bit wide, nearer the load value when
   both are. A
   crossing of no width shows only where the sign edge enters its zone, so
   the zone is given the subcarrier's measured width and the other edge's
   zone is placed from the duty offset. */
static int place_one_zone(const tineola_lane_scan *scan, const crossing *list, int count, int bit, int duty,
                          int zone, tineola_lane_training *lane)
{
  int best_width = -1;
  int i;

  for (i = 0; i < count; i++) {
    const crossing *item = &list[i];
    int zone_low = 2 * item->first - 1;
    int zone_high = 2 * item->next - 1;
    int offset = 0;
    int sign_rising;
    int mid2;
    int above_low;
    int above_high;
    int below_low;
    int below_high;
    int above;
    int run_low;
    int run_high;
    int target;
    int side;
    int margin2;
    int distance;

    if (!is_whole(item))
      continue;

    /* middle of both edges' zones, in half taps */
    zone_low -= 2 * zone_overhang(item, duty);
    zone_high += 2 * zone_overhang(item, duty);
    if (!is_closed(item)) {
      zone_high += 2 * zone;
      sign_rising = item->before == TINEOLA_TAP_OPEN_EVEN;
      offset = sign_rising ? duty : -duty;
    }
    mid2 = (zone_low + zone_high) / 2 + offset;

    /* open runs on either side */
    above_low = item->next;
    above_high = i + 1 < count ? list[i + 1].first - 1 : scan->top;
    below_low = i > 0 ? list[i - 1].next : scan->low;
    below_high = item->first - 1;

    /* the side nearer the load value where both hold half a bit */
    above = side_holds(scan, above_low, above_high, mid2 + bit, bit)
            && (!side_holds(scan, below_low, below_high, mid2 - bit, bit)
                || magnitude(floor_half(mid2 + bit)) <= magnitude(floor_half(mid2 - bit)));
    run_low = above ? above_low : below_low;
    run_high = above ? above_high : below_high;
    target = floor_half(above ? mid2 + bit : mid2 - bit);
    if (2 * (run_high - run_low + 1) < bit || target < scan->low || target > scan->top)
      continue;
    if (run_high - run_low <= best_width)
      continue;

    /* margin to the zones as placed, here and one bit over */
    side = above ? 2 * bit : -2 * bit;
    margin2 = interval_distance(2 * target, zone_low, zone_high);
    distance = interval_distance(2 * target, zone_low + side, zone_high + side);
    margin2 = distance < margin2 ? distance : margin2;
    distance = interval_distance(2 * target, zone_low + 2 * offset, zone_high + 2 * offset);
    margin2 = distance < margin2 ? distance : margin2;
    distance = interval_distance(2 * target, zone_low + 2 * offset + side, zone_high + 2 * offset + side);
    margin2 = distance < margin2 ? distance : margin2;

    best_width = run_high - run_low;
    lane->target = (int8_t)target;
    lane->low_end = (int16_t)run_low;
    lane->high_end = (int16_t)run_high;
    lane->margin = (int16_t)(margin2 / 2);
    lane->rule = TINEOLA_RULE_ONE_ZONE;
  }
  return best_width >= 0;
}

/* Bit in half taps from two whole crossings of one kind on a lane. Their
   middles lie a whole number of bits apart. */
static void measure_bit(const crossing *list, int count, int *spacing2, int *bits)
{
  int i;
  int j;
  int span;
  int whole_bits;

  for (i = 0; i < count; i++)
    for (j = i + 1; j < count; j++) {
      if (!is_whole(&list[i]) || !is_whole(&list[j]) || is_closed(&list[i]) != is_closed(&list[j]))
        continue;
      span = middle2(&list[j]) - middle2(&list[i]);
      whole_bits = (span + NOMINAL_BIT_TAPS) / (2 * NOMINAL_BIT_TAPS);
      if (whole_bits < 1)
        continue;
      *spacing2 += span;
      *bits += whole_bits;
    }
}

/* Duty offset in taps, falling edge's zone above the rising edge's
   positive, and the width of one edge's zone, from two adjacent crossings
   with the two edge orders. The sums are per subcarrier. */
typedef struct edge_sums {
  int duty;
  int duties;
  int zone;
  int zones;
} edge_sums;

static void measure_duty(const crossing *list, int count, int bit, edge_sums *sums)
{
  int i;

  for (i = 0; i + 1 < count; i++) {
    const crossing *low = &list[i];
    const crossing *high = &list[i + 1];
    const crossing *first_sign;
    int size;
    int lower_rising;

    if (low->first == NO_TAP || low->next == NO_TAP)
      continue;
    if (is_closed(low) && is_closed(high)) {
      /* closed across both zones when the sign edge crosses first, across their overlap otherwise */
      if (!is_whole(high))
        continue;
      first_sign = low->next - low->first >= high->next - high->first ? low : high;
      size = ((low->next - low->first) - (high->next - high->first)) / 2;
      size = size < 0 ? -size : size;
      sums->zone += ((low->next - low->first) + (high->next - high->first)) / 2;
      sums->zones++;
    } else if (is_closed(low) != is_closed(high)) {
      /* entries of the lower zone and of the upper zone one bit over */
      first_sign = is_closed(low) ? low : high;
      size = is_closed(low) ? high->first - low->first - bit : bit - (high->first - low->first);
      size = size < 0 ? 0 : size;
      if (is_whole(first_sign)) {
        sums->zone += first_sign->next - first_sign->first - size;
        sums->zones++;
      }
    } else {
      continue;
    }
    lower_rising = first_sign->before == TINEOLA_TAP_OPEN_EVEN;
    sums->duty += lower_rising ? size : -size;
    sums->duties++;
  }
}

/* Write the targets and let the given subcarriers commit again */
static int settle_lanes(tineola_context *context, uint16_t lane_mask, const int8_t target[TINEOLA_LANES],
                        uint8_t subcarriers)
{
  uint8_t waiting = subcarriers;
  uint64_t deadline;
  uint64_t start;
  uint64_t now;
  uint32_t status;
  unsigned lane;
  unsigned s;
  int result;

  /* Allow two frames for the walks and, for a round of reads of the lanes,
     as long as their writes took. */
  start = now_us(context);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lane_mask >> lane) & 1u)
      reg_write(context, tineola_reg_delay_trim(lane), TINEOLA_FIELD_SET(DELAY_TRIM_TARGET, (uint8_t)target[lane]));
  now = now_us(context);
  result = wait_targets(context, lane_mask, target, 2u * now - start + tineola_frame_us(context, 2u) + 50u);

  /* restart acquisition at the new targets */
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lane_mask >> lane) & 1u)
      reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane] | TINEOLA_LANE_CONTROL_LANE_RESET_MASK);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lane_mask >> lane) & 1u)
      reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);

  /* uncommitted first, then committed again */
  deadline = now_us(context) + tineola_frame_us(context, (uint32_t)context->loss_frames + SETTLE_FRAMES);
  while (waiting) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++)
      if (((waiting >> s) & 1u) &&
          !(reg_read(context, tineola_reg_sc_status(s)) & TINEOLA_SC_STATUS_COMMITTED_MASK))
        waiting &= (uint8_t)~(1u << s);
    if (waiting && pause_us(context, poll_us(context)) >= deadline)
      break;
  }
  context->committed &= (uint8_t)~subcarriers;

  waiting = subcarriers;
  deadline = now_us(context) + tineola_frame_us(context, (uint32_t)context->loss_frames + SETTLE_FRAMES);
  while (waiting) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      if (!((waiting >> s) & 1u))
        continue;
      status = reg_read(context, tineola_reg_sc_status(s));
      track_commit(context, s, status);
      if (status & TINEOLA_SC_STATUS_COMMITTED_MASK)
        waiting &= (uint8_t)~(1u << s);
    }
    if (waiting && pause_us(context, poll_us(context)) >= deadline)
      break;
  }

  clear_sticky(context, lane_mask, STICKY_MASK);
  if (result == TINEOLA_OK && waiting)
    result = TINEOLA_TIMEOUT;
  return result;
}

static void start_scan(tineola_context *context, uint16_t lane_mask)
{
  unsigned lane;

  memset(context->scan, 0, sizeof(context->scan));
  memset(context->tap_state, TINEOLA_TAP_UNKNOWN, sizeof(context->tap_state));
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    context->scan[lane].done = (uint8_t)!((lane_mask >> lane) & 1u);
  load_timing(context);

  /* take the lane controls from the device, since another party may have
     written them, so the lane resets keep a disabled lane disabled */
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if ((lane_mask >> lane) & 1u)
      context->lane_control[lane] = (uint16_t)(reg_read(context, tineola_reg_lane_control(lane))
                                               & ~TINEOLA_LANE_CONTROL_LANE_RESET_MASK);

  /* keep the interrupt off while lanes lose lock on purpose */
  reg_write(context, TINEOLA_REG_CONTROL, context->control & ~TINEOLA_CONTROL_IRQ_ENABLE_MASK);
}

/* Delay training */

int tineola_train(tineola_context *context, uint16_t lane_mask, tineola_training *training)
{
  crossing list[MAX_CROSSINGS];
  int8_t target[TINEOLA_LANES];
  int count[TINEOLA_LANES];
  edge_sums sums[TINEOLA_SUBCARRIERS];
  int zone[TINEOLA_SUBCARRIERS];
  uint16_t ranged;
  uint64_t start;
  int spacing2 = 0;
  int bits = 0;
  int bit;
  int duty;
  int result;
  uint8_t commit;
  uint16_t whole;
  unsigned lane;
  unsigned s;

  if (!context || !training || !lane_mask)
    return TINEOLA_BAD_ARGUMENT;
  memset(training, 0, sizeof(*training));
  memset(target, 0, sizeof(target));
  memset(sums, 0, sizeof(sums));
  start = now_us(context);
  start_scan(context, lane_mask);

  /* find both ends of the range */
  ranged = find_end(context, lane_mask, -128, 0);
  ranged = find_end(context, ranged, 127, 1);
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    tineola_lane_scan *scan = &context->scan[lane];

    if (!((ranged >> lane) & 1u) || scan->top <= scan->low) {
      scan->done = 1;
      continue;
    }
    scan->planned = scan->low;
    scan->coarse = scan->low;
  }

  /* scan every lane side by side */
  training->steps = run_readings(context, ranged, NULL);

  /* bit from every lane that shows two zones of one edge */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    count[lane] = 0;
    if (!((ranged >> lane) & 1u) || context->scan[lane].voided > MAX_VOIDED)
      continue;
    count[lane] = find_crossings(context, lane, list);
    measure_bit(list, count[lane], &spacing2, &bits);
  }
  bit = bits ? (spacing2 + bits) / (2 * bits) : NOMINAL_BIT_TAPS;
  training->bit_taps = (uint16_t)bit;
  training->bit_measured = (uint8_t)(bits > 0);

  /* duty offset of each subcarrier */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!count[lane])
      continue;
    find_crossings(context, lane, list);
    measure_duty(list, count[lane], bit, &sums[lane / 4u]);
  }
  for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
    zone[s] = sums[s].zones ? sums[s].zone / sums[s].zones : WIDEST_ZONE_TAPS / 2;
    if (!sums[s].duties)
      continue;
    training->duty_measured |= (uint8_t)(1u << s);
    training->duty_taps[s] = (int16_t)(sums[s].duty / sums[s].duties);
  }

  /* place every lane */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    tineola_lane_training *trained = &training->lane[lane];

    if (!((lane_mask >> lane) & 1u))
      continue;
    trained->readings = context->scan[lane].readings;
    trained->voided = context->scan[lane].voided;
    if (count[lane]) {
      find_crossings(context, lane, list);
      duty = training->duty_taps[lane / 4u];
      if (!place_bounded(&context->scan[lane], list, count[lane], bit, duty, trained))
        place_one_zone(&context->scan[lane], list, count[lane], bit, duty, zone[lane / 4u], trained);
    }
    if (trained->rule == TINEOLA_RULE_NOT_TRAINED) {
      trained->target = 0;
      training->untrained |= (uint16_t)(1u << lane);
    }
    target[lane] = trained->target;
  }

  /* a subcarrier commits again only when its untrained lanes are disabled */
  commit = lanes_to_subcarriers(lane_mask);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if (((training->untrained >> lane) & 1u) && !(context->lane_control[lane] & TINEOLA_LANE_CONTROL_DISABLE_MASK))
      commit &= (uint8_t)~(1u << (lane / 4u));
  result = settle_lanes(context, lane_mask, target, commit);
  reg_write(context, TINEOLA_REG_CONTROL, context->control);
  training->elapsed_us = (uint32_t)(now_us(context) - start);

  /* a whole failure, else the lanes left untrained */
  whole = (uint16_t)(lane_mask & ~ranged);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if (((lane_mask >> lane) & 1u) && context->scan[lane].voided > MAX_VOIDED)
      whole |= (uint16_t)(1u << lane);
  if (whole || lanes_to_subcarriers((uint16_t)(lane_mask & ~training->untrained)) != lanes_to_subcarriers(lane_mask))
    return TINEOLA_FAILED;
  if (result != TINEOLA_OK)
    return result;
  return training->untrained ? TINEOLA_PARTIAL : TINEOLA_OK;
}

/* Partial tap scan */

int tineola_scan_taps(tineola_context *context, uint16_t lane_mask, int8_t low, int8_t high, tineola_scan *scan)
{
  int8_t before[TINEOLA_LANES];
  unsigned lane;
  int result = TINEOLA_OK;

  if (!context || !scan || !lane_mask || low > high)
    return TINEOLA_BAD_ARGUMENT;
  memset(scan, 0, sizeof(*scan));
  memset(before, 0, sizeof(before));
  scan->low = low;
  scan->high = high;
  start_scan(context, lane_mask);

  /* keep the targets to restore */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!((lane_mask >> lane) & 1u))
      continue;
    before[lane] = (int8_t)(uint8_t)TINEOLA_FIELD_GET(reg_read(context, tineola_reg_delay_trim(lane)),
                                                      DELAY_TRIM_TARGET);
    context->scan[lane].written = before[lane];
    context->scan[lane].planned = low;
  }

  run_readings(context, lane_mask, scan);
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if (((lane_mask >> lane) & 1u) && context->scan[lane].voided > MAX_VOIDED)
      result = TINEOLA_FAILED;

  if (settle_lanes(context, lane_mask, before, lanes_to_subcarriers(lane_mask)) != TINEOLA_OK && result == TINEOLA_OK)
    result = TINEOLA_TIMEOUT;
  reg_write(context, TINEOLA_REG_CONTROL, context->control);
  return result;
}

/* Start and lock monitoring */

int tineola_arm(tineola_context *context)
{
  if (!context)
    return TINEOLA_BAD_ARGUMENT;

  /* arm by hand, so a later core reset does not arm again */
  context->control &= ~TINEOLA_CONTROL_AUTO_START_MASK;
  reg_write(context, TINEOLA_REG_CONTROL, context->control);
  reg_write(context, TINEOLA_REG_START, context->start | TINEOLA_START_ARM_MASK);
  return TINEOLA_OK;
}

static int wait_commit(tineola_context *context, uint8_t subcarrier_mask, uint64_t deadline)
{
  uint8_t waiting = subcarrier_mask;
  uint32_t status;
  unsigned s;

  for (;;) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      if (!((waiting >> s) & 1u))
        continue;
      if (expired(context, deadline))
        return TINEOLA_TIMEOUT;
      status = reg_read(context, tineola_reg_sc_status(s));
      track_commit(context, s, status);
      if (status & TINEOLA_SC_STATUS_COMMITTED_MASK)
        waiting &= (uint8_t)~(1u << s);
    }
    if (!waiting)
      return TINEOLA_OK;
    if (!pause_within(context, deadline, poll_us(context)))
      return TINEOLA_TIMEOUT;
  }
}

int tineola_wait_committed(tineola_context *context, uint8_t subcarrier_mask, uint32_t timeout_us)
{
  if (!context || (subcarrier_mask & ~0xFu))
    return TINEOLA_BAD_ARGUMENT;
  return wait_commit(context, subcarrier_mask, now_us(context) + timeout_us);
}

int tineola_service_interrupt(tineola_context *context, tineola_events *events)
{
  uint32_t status;
  uint16_t bit;
  unsigned lane;
  unsigned s;

  if (!context || !events)
    return TINEOLA_BAD_ARGUMENT;
  memset(events, 0, sizeof(*events));

  /* collect and clear the sticky bits */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    status = reg_read(context, tineola_reg_lane_status(lane)) & STICKY_MASK;
    if (!status)
      continue;
    bit = (uint16_t)(1u << lane);
    if (status & TINEOLA_LANE_STATUS_OVERFLOW_MASK)
      events->overflow |= bit;
    if (status & TINEOLA_LANE_STATUS_MISMATCH_MASK)
      events->mismatch |= bit;
    if (status & TINEOLA_LANE_STATUS_LOCK_LOST_MASK)
      events->lock_lost |= bit;
    if (status & TINEOLA_LANE_STATUS_SLIP_MASK)
      events->slip |= bit;
    reg_write(context, tineola_reg_lane_status(lane), status);
  }

  /* clock and link of each subcarrier */
  for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
    status = reg_read(context, tineola_reg_sc_status(s));
    track_commit(context, s, status);
    if (!(status & TINEOLA_SC_STATUS_CLOCK_GOOD_MASK))
      events->clock_lost |= (uint8_t)(1u << s);
    if (!(status & TINEOLA_SC_STATUS_LINK_READY_MASK))
      events->link_down |= (uint8_t)(1u << s);
  }
  return TINEOLA_OK;
}

/* Gating and the disable mask */

int tineola_set_lane_control(tineola_context *context, unsigned lane, uint8_t disable, uint8_t dv_gate,
                             uint8_t err_gate)
{
  if (!context || lane >= TINEOLA_LANES)
    return TINEOLA_BAD_ARGUMENT;
  context->lane_control[lane] =
      (uint16_t)(TINEOLA_FIELD_SET(LANE_CONTROL_DISABLE, disable ? 1u : 0u) |
                 TINEOLA_FIELD_SET(LANE_CONTROL_DV_GATE, dv_gate ? 1u : 0u) |
                 TINEOLA_FIELD_SET(LANE_CONTROL_ERR_GATE, err_gate ? 1u : 0u));
  context->auto_disabled &= (uint16_t)~(1u << lane);
  reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);
  return TINEOLA_OK;
}

int tineola_set_disable_mask(tineola_context *context, uint16_t disable_mask)
{
  unsigned lane;

  if (!context)
    return TINEOLA_BAD_ARGUMENT;
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    context->lane_control[lane] = (uint16_t)((context->lane_control[lane] & ~TINEOLA_LANE_CONTROL_DISABLE_MASK) |
                                             TINEOLA_FIELD_SET(LANE_CONTROL_DISABLE, (disable_mask >> lane) & 1u));
    reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);
  }
  context->auto_disabled = 0;
  return TINEOLA_OK;
}

/* Mode change */

int tineola_change_mode(tineola_context *context, uint16_t frame_length, uint32_t timeout_us)
{
  uint64_t deadline;
  unsigned lane;

  if (!context || frame_length < TINEOLA_FRAME_LENGTH_VALUE_MIN || frame_length > TINEOLA_FRAME_LENGTH_VALUE_MAX ||
      frame_length % TINEOLA_FRAME_LENGTH_VALUE_STEP)
    return TINEOLA_BAD_ARGUMENT;
  deadline = now_us(context) + timeout_us;

  /* qualification time of the product modes first */
  if (expired(context, deadline))
    return TINEOLA_TIMEOUT;
  if (frame_length == 4096u)
    reg_write(context, TINEOLA_REG_QUALIFY_TIME, 400u);
  else if (frame_length == 6144u)
    reg_write(context, TINEOLA_REG_QUALIFY_TIME, 750u);
  if (expired(context, deadline))
    return TINEOLA_TIMEOUT;
  reg_write(context, TINEOLA_REG_FRAME_LENGTH, frame_length);
  context->frame_length = frame_length;
  context->committed = 0;

  /* The restart takes 400 ns and its reports cross in under 1 us, so after
     2 us no read sees the old commit and every loss of lock it caused is
     latched. Clear those with blind writes, because a read of every lane
     first would double the accesses that the limit must hold. */
  if (!pause_within(context, deadline, 2u))
    return TINEOLA_TIMEOUT;
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (expired(context, deadline))
      return TINEOLA_TIMEOUT;
    reg_write(context, tineola_reg_lane_status(lane), TINEOLA_LANE_STATUS_LOCK_LOST_MASK);
  }
  return wait_commit(context, 0xFu, deadline);
}

/* Tick and check word comparison */

int tineola_compare_check_words(tineola_context *context, uint16_t lane_mask, uint32_t intervals, uint32_t timeout_us,
                                tineola_check *check)
{
  int16_t last[TINEOLA_LANES];
  uint8_t subcarriers;
  uint16_t missing;
  uint64_t deadline;
  uint32_t in_word;
  uint32_t out_word;
  uint32_t sequence;
  uint8_t late;
  unsigned lane;
  unsigned s;

  if (!context || !check || !lane_mask || !intervals)
    return TINEOLA_BAD_ARGUMENT;
  memset(check, 0, sizeof(*check));
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    last[lane] = -1;
  subcarriers = lanes_to_subcarriers(lane_mask);
  deadline = now_us(context) + timeout_us;

  for (;;) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      if (!((subcarriers >> s) & 1u))
        continue;
      if (expired(context, deadline))
        goto out_of_time;
      track_commit(context, s, reg_read(context, tineola_reg_sc_status(s)));
    }

    missing = 0;
    for (lane = 0; lane < TINEOLA_LANES; lane++) {
      if (!((lane_mask >> lane) & 1u) || check->pairs[lane] >= intervals)
        continue;
      missing |= (uint16_t)(1u << lane);
      s = lane / 4u;
      if (!((context->committed >> s) & 1u))
        continue;

      /* a pair is two valid words of one sequence */
      if (expired(context, deadline))
        goto out_of_time;
      in_word = reg_read(context, tineola_reg_in_check(lane));
      if (expired(context, deadline))
        goto out_of_time;
      out_word = reg_read(context, tineola_reg_out_check(lane));
      if (!(in_word & out_word & TINEOLA_IN_CHECK_VALID_MASK))
        continue;
      sequence = TINEOLA_FIELD_GET(in_word, IN_CHECK_SEQUENCE);
      if (sequence != TINEOLA_FIELD_GET(out_word, OUT_CHECK_SEQUENCE) || (int16_t)sequence == last[lane])
        continue;
      last[lane] = (int16_t)sequence;

      /* skip the first pair after a commit, whose intervals began apart */
      late = (uint8_t)(sequence - (uint8_t)(context->commit_tick[s] + 1u));
      if (((context->skip_pending >> s) & 1u) && (late == 0u || late >= 128u))
        continue;
      if (late >= 2u)
        context->skip_pending &= (uint8_t)~(1u << s);

      check->pairs[lane]++;
      check->compared |= (uint16_t)(1u << lane);
      if (TINEOLA_FIELD_GET(in_word, IN_CHECK_CRC) != TINEOLA_FIELD_GET(out_word, OUT_CHECK_CRC)) {
        check->failures[lane]++;
        check->mismatched |= (uint16_t)(1u << lane);
      }
    }
    if (!missing || !pause_within(context, deadline, poll_us(context)))
      break;
  }

out_of_time:
  missing = 0;
  for (lane = 0; lane < TINEOLA_LANES; lane++)
    if (((lane_mask >> lane) & 1u) && check->pairs[lane] < intervals)
      missing |= (uint16_t)(1u << lane);
  if (check->mismatched)
    return TINEOLA_FAILED;
  return missing ? TINEOLA_TIMEOUT : TINEOLA_OK;
}

/* Counters */

/* Whether a check word kept its label over a lane's reads. A word may take
   the label of the tick in force during them, because it is latched up to
   3,000 core cycles after the tick that the counters were latched on. */
static int label_held(uint32_t start, uint32_t end, uint8_t tick)
{
  uint32_t label = TINEOLA_IN_CHECK_SEQUENCE_MASK | TINEOLA_IN_CHECK_VALID_MASK;

  if ((start & label) == (end & label))
    return 1;
  return (end & TINEOLA_IN_CHECK_VALID_MASK) && TINEOLA_FIELD_GET(end, IN_CHECK_SEQUENCE) == tick;
}

/* Wait for TICK_COUNT to leave a value. Polled with a short pause, because
   the lane's reads that follow must fit in what is left of the interval. */
static int wait_tick(tineola_context *context, uint8_t tick, uint64_t deadline)
{
  for (;;) {
    if (expired(context, deadline))
      return TINEOLA_TIMEOUT;
    if ((uint8_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_TICK_COUNT), TICK_COUNT_VALUE) != tick)
      return TINEOLA_OK;
    if (!pause_within(context, deadline, 1u))
      return TINEOLA_TIMEOUT;
  }
}

int tineola_read_counters(tineola_context *context, uint16_t lane_mask, tineola_counters *counters)
{
  uint32_t value[TINEOLA_COUNTER_INDEX_COUNT];
  uint32_t cycles;
  uint32_t period_us;
  uint32_t in_start;
  uint32_t out_start;
  uint32_t in_end;
  uint32_t out_end;
  uint8_t tick;
  uint8_t tick_end;
  unsigned attempt;
  unsigned lane;
  unsigned index;

  if (!context || !counters)
    return TINEOLA_BAD_ARGUMENT;
  memset(counters, 0, sizeof(*counters));

  /* a tick comes at most every TICK_PERIOD core cycles of 130 MHz */
  cycles = TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_TICK_PERIOD), TICK_PERIOD_VALUE);
  if (cycles < TINEOLA_TICK_PERIOD_VALUE_MIN)
    cycles = TINEOLA_TICK_PERIOD_VALUE_MIN;
  period_us = cycles / 130u + 1u;

  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    if (!((lane_mask >> lane) & 1u))
      continue;

    for (attempt = 0;; attempt++) {
      /* bracket the lane's reads by the tick and both words' labels */
      tick = (uint8_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_TICK_COUNT), TICK_COUNT_VALUE);
      in_start = reg_read(context, tineola_reg_in_check(lane));
      out_start = reg_read(context, tineola_reg_out_check(lane));
      for (index = 0; index < TINEOLA_COUNTER_INDEX_COUNT; index++)
        value[index] = reg_read(context, tineola_reg_counter(lane, index));
      in_end = reg_read(context, tineola_reg_in_check(lane));
      out_end = reg_read(context, tineola_reg_out_check(lane));
      tick_end = (uint8_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_TICK_COUNT), TICK_COUNT_VALUE);
      if (tick == tick_end && label_held(in_start, in_end, tick) && label_held(out_start, out_end, tick))
        break;
      if (attempt + 1u >= COUNTER_ATTEMPTS)
        return TINEOLA_TIMEOUT;
      counters->repeated++;

      /* Start again just after the next tick, so that the whole set fits
         in one interval however far into the last one the change fell. */
      if (wait_tick(context, tick_end, now_us(context) + 2u * (uint64_t)period_us) != TINEOLA_OK)
        return TINEOLA_TIMEOUT;
    }

    counters->tick[lane] = tick;
    memcpy(counters->value[lane], value, sizeof(value));
    counters->in_check[lane] = in_end;
    counters->out_check[lane] = out_end;
  }
  return TINEOLA_OK;
}

/* Snapshot */

int tineola_snapshot_capture(tineola_context *context, uint32_t timeout_us, uint8_t *done_mask)
{
  uint8_t expected = 0;
  uint8_t done = 0;
  uint64_t deadline;
  unsigned s;

  if (!context || !done_mask)
    return TINEOLA_BAD_ARGUMENT;
  *done_mask = 0;
  deadline = now_us(context) + timeout_us;

  /* a subcarrier without its link domain captures nothing */
  for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
    if (expired(context, deadline))
      return TINEOLA_TIMEOUT;
    if ((reg_read(context, tineola_reg_sc_status(s)) & SC_UP_MASK) == SC_UP_MASK)
      expected |= (uint8_t)(1u << s);
  }

  if (expired(context, deadline))
    return TINEOLA_TIMEOUT;
  reg_write(context, TINEOLA_REG_SNAPSHOT, TINEOLA_SNAPSHOT_START_MASK);
  for (;;) {
    if (expired(context, deadline))
      break;
    done = (uint8_t)TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_SNAPSHOT), SNAPSHOT_DONE);
    if ((done & expected) == expected || !pause_within(context, deadline, poll_us(context)))
      break;
  }
  *done_mask = done;
  return (done & expected) == expected && expected ? TINEOLA_OK : TINEOLA_TIMEOUT;
}

int tineola_snapshot_read(tineola_context *context, unsigned lane, uint8_t raw[TINEOLA_SNAPSHOT_RAW_WORDS])
{
  uint32_t value;
  unsigned word;
  unsigned nibble;

  if (!context || !raw || lane >= TINEOLA_LANES)
    return TINEOLA_BAD_ARGUMENT;
  if (!((TINEOLA_FIELD_GET(reg_read(context, TINEOLA_REG_SNAPSHOT), SNAPSHOT_DONE) >> (lane / 4u)) & 1u))
    return TINEOLA_FAILED;

  /* eight raw words a register, oldest in bits 3:0 */
  for (word = 0; word < TINEOLA_SNAPSHOT_DATA_WORD_COUNT; word++) {
    value = reg_read(context, tineola_reg_snapshot_data(lane, word));
    for (nibble = 0; nibble < 8u; nibble++)
      raw[8u * word + nibble] = (uint8_t)((value >> (4u * nibble)) & 0xFu);
  }
  return TINEOLA_OK;
}

/* Recovery from a lost clock, a dead lane or a slip */

int tineola_recover(tineola_context *context, const tineola_events *events, uint32_t timeout_us,
                    tineola_recovery *recovery)
{
  uint64_t deadline;
  uint64_t lane_deadline[TINEOLA_SUBCARRIERS];
  uint64_t now;
  uint32_t status[TINEOLA_SUBCARRIERS];
  uint8_t clock_wait;
  uint8_t subcarriers;
  uint8_t waiting;
  uint16_t lanes;
  uint16_t unlocked;
  unsigned lane;
  unsigned s;

  if (!context || !events || !recovery)
    return TINEOLA_BAD_ARGUMENT;
  memset(recovery, 0, sizeof(*recovery));

  /* a slip is corrected in the overhead */
  recovery->slipped = events->slip;

  lanes = (uint16_t)(events->lock_lost | context->auto_disabled);
  clock_wait = (uint8_t)((events->clock_lost | events->link_down) & 0xFu);
  subcarriers = (uint8_t)(clock_wait | lanes_to_subcarriers(lanes));
  if (!subcarriers)
    return TINEOLA_OK;
  deadline = now_us(context) + timeout_us;

  /* wait for the clocks, then give each lane the relock budget */
  now = now_us(context);
  for (s = 0; s < TINEOLA_SUBCARRIERS; s++)
    lane_deadline[s] = now + tineola_frame_us(context, RELOCK_FRAMES);
  unlocked = lanes;
  for (;;) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      if (!((subcarriers >> s) & 1u))
        continue;
      now = now_us(context);
      if (now >= deadline)
        goto out_of_time;
      status[s] = reg_read(context, tineola_reg_sc_status(s));
      if ((status[s] & SC_UP_MASK) != SC_UP_MASK) {
        clock_wait |= (uint8_t)(1u << s);
        lane_deadline[s] = now + tineola_frame_us(context, RELOCK_FRAMES);
        continue;
      }
      clock_wait &= (uint8_t)~(1u << s);
      for (lane = 4u * s; lane < 4u * s + 4u; lane++)
        if ((TINEOLA_FIELD_GET(status[s], SC_STATUS_LOCKED) >> (lane % 4u)) & 1u)
          unlocked &= (uint16_t)~(1u << lane);
    }

    waiting = clock_wait;
    now = now_us(context);
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++)
      if (((unlocked >> (4u * s)) & 0xFu) && now < lane_deadline[s])
        waiting |= (uint8_t)(1u << s);
    if (!waiting)
      break;
    if (!pause_within(context, deadline, poll_us(context)))
      goto out_of_time;
  }

  /* disable the dead lanes, enable the ones that came back */
  for (lane = 0; lane < TINEOLA_LANES; lane++) {
    uint16_t bit = (uint16_t)(1u << lane);
    int disabled = (context->lane_control[lane] & TINEOLA_LANE_CONTROL_DISABLE_MASK) != 0;

    if (!(lanes & bit) || ((clock_wait >> (lane / 4u)) & 1u))
      continue;
    if ((unlocked & bit) && !disabled) {
      context->lane_control[lane] |= (uint16_t)TINEOLA_LANE_CONTROL_DISABLE_MASK;
      context->auto_disabled |= bit;
      recovery->disabled |= bit;
    } else if (!(unlocked & bit) && (context->auto_disabled & bit)) {
      context->lane_control[lane] &= (uint16_t)~TINEOLA_LANE_CONTROL_DISABLE_MASK;
      context->auto_disabled &= (uint16_t)~bit;
      recovery->enabled |= bit;
    } else {
      continue;
    }
    if (expired(context, deadline))
      goto out_of_time;
    reg_write(context, tineola_reg_lane_control(lane), context->lane_control[lane]);
  }

  /* wait for the subcarriers to commit again */
  waiting = (uint8_t)(subcarriers & ~clock_wait);
  for (;;) {
    for (s = 0; s < TINEOLA_SUBCARRIERS; s++) {
      if (!((waiting >> s) & 1u))
        continue;
      if (expired(context, deadline))
        return TINEOLA_TIMEOUT;
      status[s] = reg_read(context, tineola_reg_sc_status(s));
      track_commit(context, s, status[s]);
      if (status[s] & TINEOLA_SC_STATUS_COMMITTED_MASK) {
        waiting &= (uint8_t)~(1u << s);
        recovery->relocked |= (uint8_t)(1u << s);
      }
    }
    if (!waiting || !pause_within(context, deadline, poll_us(context)))
      break;
  }
  return waiting ? TINEOLA_TIMEOUT : TINEOLA_OK;

out_of_time:
  recovery->clock_missing = clock_wait;
  return TINEOLA_TIMEOUT;
}
