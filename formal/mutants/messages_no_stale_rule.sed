# Every sweep result loads, stale or not
s/^    if stale(c, result\[c\], j) then$/    if false then/
