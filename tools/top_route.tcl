# repair_design buffers nets into and over the partitions against crosstalk, which no limit of the design asks for.
# At the top that took 32,830 buffers at global route and overflowed the channel, so the cures are off.
set_signoff_parts -noise_cures 0
