# Registers whose next state the ECO 1 patch changes
register u_scrub.u_walk.hot_budget[*]
register u_scrub.u_walk.patrol_due
register u_scrub.u_walk.scrub_req_valid
