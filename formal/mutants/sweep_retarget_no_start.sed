# The second step counts two loads from the first step instead of from a sweep start after it
s/^      engine := ENGINE_WAIT_START;$/      engine := ENGINE_WAIT_LOAD1;/
