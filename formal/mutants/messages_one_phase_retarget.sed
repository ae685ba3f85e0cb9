# The second phase may follow the first at once, with no sweep between
s/^    engine := ENGINE_WAIT_START;$/    engine := ENGINE_READY;/
