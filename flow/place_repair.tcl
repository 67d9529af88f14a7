# setup repair ahead of legalization, so the worst paths read after placement are the logic's own and not those of
# the buf_1 fanout trees that repair_design leaves on every wide select
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
