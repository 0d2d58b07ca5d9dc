# no goals of its own, because cell area and workload energy are judged on the finished layout
