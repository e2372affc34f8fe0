# Sign-off's timer reads each input of a gate alone. The layout tool by default takes
# inputs on one net as switching together, which made tied-input OA331 gates 32 to 38%
# faster and put the top's thinnest flat hold 11.8 ps under sign-off's on the same path.
set_joint_inputs 0
