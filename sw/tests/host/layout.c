/* Layout of the driver's structures */

#include <stddef.h>
#include <stdio.h>

#include "tineola_driver.h"

#define SHOW(type, member) printf("%s.%s %zu\n", #type, #member, offsetof(type, member))
#define SIZE(type) printf("%s %zu\n", #type, sizeof(type))

int main(void)
{
  SIZE(tineola_hooks);
  SIZE(tineola_context);
  SIZE(tineola_config);
  SIZE(tineola_lane_training);
  SIZE(tineola_training);
  SIZE(tineola_scan);

  SHOW(tineola_config, frame_length);
  SHOW(tineola_config, thresholds);
  SHOW(tineola_config, irq_enable);
  SHOW(tineola_config, disable_mask);
  SHOW(tineola_config, target);
  SHOW(tineola_lane_training, target);
  SHOW(tineola_lane_training, rule);
  SHOW(tineola_lane_training, margin);
  SHOW(tineola_lane_training, low_end);
  SHOW(tineola_lane_training, high_end);
  SHOW(tineola_lane_training, readings);
  SHOW(tineola_lane_training, voided);
  SHOW(tineola_lane_training, placed_end);
  SHOW(tineola_training, bit_taps);
  SHOW(tineola_training, bit_measured);
  SHOW(tineola_training, duty_measured);
  SHOW(tineola_training, duty_taps);
  SHOW(tineola_training, steps);
  SHOW(tineola_training, elapsed_us);
  SHOW(tineola_training, untrained);
  SHOW(tineola_scan, low);
  SHOW(tineola_scan, high);
  SHOW(tineola_scan, state);
  return 0;
}
