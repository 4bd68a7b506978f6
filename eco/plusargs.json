[
  "+test=workload",
  "+test=issue",
  "+test=formats",
  "+test=backpressure",
  "+test=errors",
  "+test=disable",
  "+test=resets",
  "+test=underrun",
  "+test=capture",
  "+test=qos",
  "+test=latency",
  "+test=powerup"
]
