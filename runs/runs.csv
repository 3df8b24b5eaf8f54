run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
link_jobs16_first,mlrx_link,place,22.4,0.0,-9.5,0.10 (placement),not routed,4220,25026,first full partition at JOBS 16; scan enable left unbuffered; shift WNS -14896 ps
link_jobs18_sizing,mlrx_link,place,22.6,0.0,-9.5,0.10 (placement),not routed,4352,25954,sizing run on the same RTL; scan enable unbuffered
link_jobs20_sizing,mlrx_link,place,22.0,0.0,-9.5,0.10 (placement),not routed,4506,26470,sizing run; scan enable buffered
link_jobs18,mlrx_link,place,85.3,0.0,-9.4,0.10 (placement),not routed,4431,25481,JOBS 18 on reworked block-ack RTL; shift WNS 3291 ps; capture 4385 ps
link_jobs20_third,mlrx_link,place,71.9,0.0,-9.4,0.10 (placement),not routed,4507,25741,sizing run on the RTL of link_jobs18; chosen value
link_jobs22_third,mlrx_link,place,90.2,0.0,-9.5,0.10 (placement),not routed,4604,26305,sizing run on the RTL of link_jobs18
link_jobs20,mlrx_link,place,66.2,0.0,-9.5,0.10 (placement),not routed,4513,25800,current partition; shift WNS 3211 ps; capture 4385 ps; signoff --early PARTIAL
top_first,mlrx_top,place,-982.3,-141715.2,-2.4,0.10 (placement),not routed,8953,54539,scan ports timed across core_clk and lclkN; core_clk WNS -525 ps
top_first_scan_false,mlrx_top,place,-119.0,-136369.8,-2.4,0.10 (placement),not routed,8953,54539,same placement with the scan ports left out of func; all failures in u_rob
link_jobs20_latest,mlrx_link,place,69.7,0.0,-9.4,0.10 (placement),not routed,4519,25806,current partition on the latest RTL; shift 3313 ps; capture 4396 ps
top_latest,mlrx_top,floorplan,,,,,not routed,,,stopped at scan stitching: 12422 flops need chains of 1552 over 1500
top_latest_scratch,mlrx_top,place,-88.7,-45902.1,-6.0,0.10 (placement),not routed,8947,54967,scratch run with the chain limit raised to 1600; shift 2304 ps; capture 4139 ps; not a flow result
top_queue2,mlrx_top,place,-36.8,-456.1,-6.0,0.10 (placement),not routed,8471,52720,job queues of two; 11853 flops in 8 chains of at most 1482; shift 2441 ps; capture 4160 ps
