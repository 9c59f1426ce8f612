# Own checks: scan shift, four-state simulation, power and gating figures.
