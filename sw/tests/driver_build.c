/* Driver link check */

#include <stdio.h>
#include <string.h>

#include "tineola_driver.h"

typedef void (*procedure)(void);

static uint64_t clock_us;

static uint32_t stub_read(void *user, uint16_t address)
{
  (void)user;
  (void)address;
  return 0u;
}

static void stub_write(void *user, uint16_t address, uint32_t value)
{
  (void)user;
  (void)address;
  (void)value;
}

static uint64_t stub_wait(void *user, uint32_t microseconds)
{
  (void)user;
  clock_us += microseconds;
  return clock_us;
}

int main(void)
{
  static tineola_context context;
  tineola_hooks hooks;
  int failures = 0;

  /* take the address of every procedure, so each one links */
  const procedure procedures[] = {
    (procedure)&tineola_init, (procedure)&tineola_frame_us, (procedure)&tineola_power_up,
    (procedure)&tineola_train, (procedure)&tineola_scan_taps, (procedure)&tineola_set_targets,
    (procedure)&tineola_arm, (procedure)&tineola_wait_committed, (procedure)&tineola_service_interrupt,
    (procedure)&tineola_set_lane_control, (procedure)&tineola_set_disable_mask,
    (procedure)&tineola_change_mode, (procedure)&tineola_compare_check_words,
    (procedure)&tineola_read_counters, (procedure)&tineola_snapshot_capture,
    (procedure)&tineola_snapshot_read, (procedure)&tineola_recover, (procedure)&tineola_context_size
  };
  unsigned i;

  printf("driver_build: %u procedures linked\n", (unsigned)(sizeof(procedures) / sizeof(procedures[0])));
  for (i = 0; i < sizeof(procedures) / sizeof(procedures[0]); i++)
    if (!procedures[i])
      failures++;

  /* refuse missing hooks, take complete ones */
  memset(&hooks, 0, sizeof(hooks));
  if (tineola_init(&context, &hooks) != TINEOLA_BAD_ARGUMENT)
    failures++;
  hooks.read = stub_read;
  hooks.write = stub_write;
  hooks.wait_us = stub_wait;
  if (tineola_init(&context, &hooks) != TINEOLA_OK)
    failures++;
  if (tineola_context_size() != sizeof(tineola_context))
    failures++;

  /* 6,144 symbols of 8 ns are 49.152 us, rounded up */
  if (tineola_frame_us(&context, 1u) != 50u || tineola_frame_us(&context, 6u) != 295u)
    failures++;

  printf("driver_build: context %u bytes, %s\n", (unsigned)tineola_context_size(), failures ? "FAIL" : "pass");
  return failures ? 1 : 0;
}
