# An accept in the load cycle moves to the previous slot but is not checked against that load
s/^          & (((p.accepted_current | accepted) & r.src = p.cand.src)$/          \& ((p.accepted_current \& r.src = p.cand.src)/
