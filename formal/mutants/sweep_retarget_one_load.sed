# After the sweep start the second step waits for one load, which can be that of the sweep before
s/^    engine := ENGINE_WAIT_LOAD1;$/    engine := ENGINE_WAIT_LOAD2;/
