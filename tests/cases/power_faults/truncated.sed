# The activity file ends in the middle of the device's entries.
20000q
