# the spine strategies without the scan outputs, so that their clamps are named in no strategy
s/ pipe_ready scan_out}/ pipe_ready}/
