# The first phase stores the entry as written
s/^      table\[engine_source\].mask := true;$/      table[engine_source].mask := engine_entry.mask;/
