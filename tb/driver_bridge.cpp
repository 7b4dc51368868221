// Host driver bridge of the top-level testbench

#include <stdint.h>
#include <string.h>
#include <ucontext.h>

#include "svdpi.h"
#include "tineola_driver.h"

// requests to the testbench, and the procedures it starts
enum {
  REQUEST_DONE = 0,
  REQUEST_READ = 1,
  REQUEST_WRITE = 2,
  REQUEST_WAIT = 3
};

enum {
  PROCEDURE_POWER_UP = 1,
  PROCEDURE_TRAIN = 2,
  PROCEDURE_SCAN = 3,
  PROCEDURE_SET_TARGETS = 4,
  PROCEDURE_ARM = 5,
  PROCEDURE_WAIT_COMMITTED = 6,
  PROCEDURE_SERVICE = 7,
  PROCEDURE_LANE_CONTROL = 8,
  PROCEDURE_DISABLE_MASK = 9,
  PROCEDURE_CHANGE_MODE = 10,
  PROCEDURE_CHECK_WORDS = 11,
  PROCEDURE_COUNTERS = 12,
  PROCEDURE_SNAPSHOT_CAPTURE = 13,
  PROCEDURE_SNAPSHOT_READ = 14,
  PROCEDURE_RECOVER = 15
};

// fields of tb_driver_result and tb_driver_configure
enum {
  RESULT_CODE = 0,
  RESULT_TARGET = 1,
  RESULT_RULE = 2,
  RESULT_MARGIN = 3,
  RESULT_READINGS = 4,
  RESULT_VOIDED = 5,
  RESULT_LOW_END = 6,
  RESULT_HIGH_END = 7,
  RESULT_BIT_TAPS = 8,
  RESULT_BIT_MEASURED = 9,
  RESULT_DUTY_MEASURED = 10,
  RESULT_DUTY_TAPS = 11,
  RESULT_STEPS = 12,
  RESULT_ELAPSED_US = 13,
  RESULT_SCAN_LOW = 14,
  RESULT_SCAN_HIGH = 15,
  RESULT_SCAN_STATE = 16,
  RESULT_EVENTS = 17,
  RESULT_RECOVERY = 18,
  RESULT_CHECK_COMPARED = 19,
  RESULT_CHECK_MISMATCHED = 20,
  RESULT_CHECK_PAIRS = 21,
  RESULT_CHECK_FAILURES = 22,
  RESULT_COUNTER = 23,
  RESULT_COUNTER_TICK = 24,
  RESULT_DONE_MASK = 25,
  RESULT_RAW = 26,
  RESULT_COUNTER_IN_CHECK = 27,
  RESULT_COUNTER_OUT_CHECK = 28,
  RESULT_COUNTER_REPEATED = 29,
  RESULT_UNTRAINED = 30,
  RESULT_PLACED_END = 31
};

enum {
  CONFIG_FRAME_LENGTH = 0,
  CONFIG_QUALIFY_TIME = 1,
  CONFIG_THRESHOLDS = 2,
  CONFIG_SKEW_LIMIT = 3,
  CONFIG_TICK_PERIOD = 4,
  CONFIG_TICK_PIN = 5,
  CONFIG_START_VALUE_ENABLE = 6,
  CONFIG_START_VALUE = 7,
  CONFIG_IRQ_ENABLE = 8,
  CONFIG_DISABLE_MASK = 9,
  CONFIG_DV_GATE_MASK = 10,
  CONFIG_ERR_GATE_MASK = 11,
  CONFIG_TARGET = 12,
  CONFIG_CLEAR = 13
};

// One coroutine at a time, with every large object in static storage so
// that its stack holds only the driver's own frames.
static char stack[1 << 20];
static ucontext_t testbench_side;
static ucontext_t driver_side;
static int running;
static int request;
static int request_address;
static uint64_t request_value;
static uint64_t response;
static int started;

static tineola_context context;
static tineola_config config;
static tineola_training training;
static tineola_scan scan;
static tineola_events events;
static tineola_recovery recovery;
static tineola_check check;
static tineola_counters counters;
static uint8_t done_mask;
static uint8_t raw[TINEOLA_SNAPSHOT_RAW_WORDS];
static int procedure;
static int argument[6];
static int code;

// Hand the request to the testbench and wait for its answer
static uint64_t ask(int kind, int address, uint64_t value) {
  request = kind;
  request_address = address;
  request_value = value;
  swapcontext(&driver_side, &testbench_side);
  return response;
}

static uint32_t hook_read(void *user, uint16_t address) {
  (void)user;
  return (uint32_t)ask(REQUEST_READ, address, 0);
}

static void hook_write(void *user, uint16_t address, uint32_t value) {
  (void)user;
  ask(REQUEST_WRITE, address, value);
}

static uint64_t hook_wait_us(void *user, uint32_t microseconds) {
  (void)user;
  return ask(REQUEST_WAIT, 0, microseconds);
}

static void run_procedure() {
  int8_t targets[TINEOLA_LANES];
  switch (procedure) {
    case PROCEDURE_POWER_UP:
      code = tineola_power_up(&context, &config, (uint32_t)argument[0]);
      break;
    case PROCEDURE_TRAIN:
      memset(&training, 0, sizeof training);
      code = tineola_train(&context, (uint16_t)argument[0], &training);
      break;
    case PROCEDURE_SCAN:
      memset(&scan, 0, sizeof scan);
      code = tineola_scan_taps(&context, (uint16_t)argument[0], (int8_t)argument[1], (int8_t)argument[2],
                               &scan);
      break;
    case PROCEDURE_SET_TARGETS:
      for (unsigned lane = 0; lane < TINEOLA_LANES; lane++) targets[lane] = (int8_t)argument[1];
      code = tineola_set_targets(&context, (uint16_t)argument[0], targets, (uint32_t)argument[2]);
      break;
    case PROCEDURE_ARM:
      code = tineola_arm(&context);
      break;
    case PROCEDURE_WAIT_COMMITTED:
      code = tineola_wait_committed(&context, (uint8_t)argument[0], (uint32_t)argument[1]);
      break;
    case PROCEDURE_SERVICE:
      memset(&events, 0, sizeof events);
      code = tineola_service_interrupt(&context, &events);
      break;
    case PROCEDURE_LANE_CONTROL:
      code = tineola_set_lane_control(&context, (unsigned)argument[0], (uint8_t)argument[1],
                                      (uint8_t)argument[2], (uint8_t)argument[3]);
      break;
    case PROCEDURE_DISABLE_MASK:
      code = tineola_set_disable_mask(&context, (uint16_t)argument[0]);
      break;
    case PROCEDURE_CHANGE_MODE:
      code = tineola_change_mode(&context, (uint16_t)argument[0], (uint32_t)argument[1]);
      break;
    case PROCEDURE_CHECK_WORDS:
      memset(&check, 0, sizeof check);
      code = tineola_compare_check_words(&context, (uint16_t)argument[0], (uint32_t)argument[1],
                                         (uint32_t)argument[2], &check);
      break;
    case PROCEDURE_COUNTERS:
      memset(&counters, 0, sizeof counters);
      code = tineola_read_counters(&context, (uint16_t)argument[0], &counters);
      break;
    case PROCEDURE_SNAPSHOT_CAPTURE:
      done_mask = 0;
      code = tineola_snapshot_capture(&context, (uint32_t)argument[0], &done_mask);
      break;
    case PROCEDURE_SNAPSHOT_READ:
      memset(raw, 0, sizeof raw);
      code = tineola_snapshot_read(&context, (unsigned)argument[0], raw);
      break;
    case PROCEDURE_RECOVER:
      memset(&recovery, 0, sizeof recovery);
      code = tineola_recover(&context, &events, (uint32_t)argument[0], &recovery);
      break;
    default:
      code = TINEOLA_BAD_ARGUMENT;
      break;
  }
}

// Entry of the coroutine. It ends by returning to the testbench through uc_link.
static void coroutine() {
  run_procedure();
  request = REQUEST_DONE;
  running = 0;
}

static int start() {
  static const tineola_hooks hooks = {0, hook_read, hook_write, hook_wait_us};
  if (!started) {
    if (tineola_init(&context, &hooks) != TINEOLA_OK) return -1;
    started = 1;
  }
  getcontext(&driver_side);
  driver_side.uc_stack.ss_sp = stack;
  driver_side.uc_stack.ss_size = sizeof stack;
  driver_side.uc_link = &testbench_side;
  makecontext(&driver_side, coroutine, 0);
  running = 1;
  swapcontext(&testbench_side, &driver_side);
  return request;
}

extern "C" {

// Start a procedure and run it up to its first request
int tb_driver_begin(int which, int a0, int a1, int a2, int a3, int a4, int a5) {
  if (running) return -2;
  procedure = which;
  argument[0] = a0;
  argument[1] = a1;
  argument[2] = a2;
  argument[3] = a3;
  argument[4] = a4;
  argument[5] = a5;
  code = TINEOLA_FAILED;
  return start();
}

// Answer the pending request and run the driver up to its next one
int tb_driver_resume(long long value) {
  if (!running) return -2;
  response = (uint64_t)value;
  swapcontext(&testbench_side, &driver_side);
  return request;
}

int tb_driver_address() { return request_address; }

long long tb_driver_value() { return (long long)request_value; }

void tb_driver_configure(int field, int index, int value) {
  switch (field) {
    case CONFIG_CLEAR: memset(&config, 0, sizeof config); break;
    case CONFIG_FRAME_LENGTH: config.frame_length = (uint16_t)value; break;
    case CONFIG_QUALIFY_TIME: config.qualify_time = (uint16_t)value; break;
    case CONFIG_THRESHOLDS: config.thresholds = (uint32_t)value; break;
    case CONFIG_SKEW_LIMIT: config.skew_limit = (uint16_t)value; break;
    case CONFIG_TICK_PERIOD: config.tick_period = (uint32_t)value; break;
    case CONFIG_TICK_PIN: config.tick_pin = (uint8_t)value; break;
    case CONFIG_START_VALUE_ENABLE: config.start_value_enable = (uint8_t)value; break;
    case CONFIG_START_VALUE: config.start_value = (uint8_t)value; break;
    case CONFIG_IRQ_ENABLE: config.irq_enable = (uint8_t)value; break;
    case CONFIG_DISABLE_MASK: config.disable_mask = (uint16_t)value; break;
    case CONFIG_DV_GATE_MASK: config.dv_gate_mask = (uint16_t)value; break;
    case CONFIG_ERR_GATE_MASK: config.err_gate_mask = (uint16_t)value; break;
    case CONFIG_TARGET:
      if (index >= 0 && index < (int)TINEOLA_LANES) config.target[index] = (int8_t)value;
      break;
    default: break;
  }
}

// Results of the last procedure, one field of one lane, tap or subcarrier
int tb_driver_result(int field, int index, int detail) {
  unsigned lane = (unsigned)index % TINEOLA_LANES;
  const tineola_lane_training *trained = &training.lane[lane];
  switch (field) {
    case RESULT_CODE: return code;
    case RESULT_TARGET: return trained->target;
    case RESULT_RULE: return trained->rule;
    case RESULT_MARGIN: return trained->margin;
    case RESULT_READINGS: return trained->readings;
    case RESULT_VOIDED: return trained->voided;
    case RESULT_LOW_END: return trained->low_end;
    case RESULT_PLACED_END: return trained->placed_end;
    case RESULT_HIGH_END: return trained->high_end;
    case RESULT_BIT_TAPS: return training.bit_taps;
    case RESULT_BIT_MEASURED: return training.bit_measured;
    case RESULT_DUTY_MEASURED: return training.duty_measured;
    case RESULT_DUTY_TAPS: return training.duty_taps[(unsigned)index % TINEOLA_SUBCARRIERS];
    case RESULT_STEPS: return (int)training.steps;
    case RESULT_UNTRAINED: return training.untrained;
    case RESULT_ELAPSED_US: return (int)training.elapsed_us;
    case RESULT_SCAN_LOW: return scan.low;
    case RESULT_SCAN_HIGH: return scan.high;
    case RESULT_SCAN_STATE:
      if (detail < 0 || detail >= (int)TINEOLA_TAPS) return -1;
      return scan.state[lane][detail];
    case RESULT_EVENTS:
      switch (detail) {
        case 0: return events.lock_lost;
        case 1: return events.slip;
        case 2: return events.mismatch;
        case 3: return events.overflow;
        case 4: return events.clock_lost;
        default: return events.link_down;
      }
    case RESULT_RECOVERY:
      switch (detail) {
        case 0: return recovery.relocked;
        case 1: return recovery.clock_missing;
        case 2: return recovery.disabled;
        case 3: return recovery.enabled;
        default: return recovery.slipped;
      }
    case RESULT_CHECK_COMPARED: return check.compared;
    case RESULT_CHECK_MISMATCHED: return check.mismatched;
    case RESULT_CHECK_PAIRS: return (int)check.pairs[lane];
    case RESULT_CHECK_FAILURES: return (int)check.failures[lane];
    case RESULT_COUNTER:
      if (detail < 0 || detail >= (int)TINEOLA_COUNTER_INDEX_COUNT) return -1;
      return (int)counters.value[lane][detail];
    case RESULT_COUNTER_TICK: return counters.tick[lane];
    case RESULT_COUNTER_IN_CHECK: return (int)counters.in_check[lane];
    case RESULT_COUNTER_OUT_CHECK: return (int)counters.out_check[lane];
    case RESULT_COUNTER_REPEATED: return counters.repeated;
    case RESULT_DONE_MASK: return done_mask;
    case RESULT_RAW:
      if (index < 0 || index >= (int)TINEOLA_SNAPSHOT_RAW_WORDS) return -1;
      return raw[index];
    default: return -1;
  }
}

}
