# An accept in the load cycle is neither checked against that load nor remembered
s/^          & (((p.accepted_current | accepted) & r.src = p.cand.src)$/          \& ((p.accepted_current \& r.src = p.cand.src)/
s/^        p.accepted_previous := p.accepted_current | accepted;$/        p.accepted_previous := p.accepted_current;/
