s/alarm <= (alarm \& ~alarm_clear) | alarm_set;/alarm <= (alarm | alarm_set) \& ~alarm_clear;/
