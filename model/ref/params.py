# Ntcheu-RFE model parameters

# Block
SLICES = 8
LANES = 2
ROUND_CYCLES = 3

# Anti-replay
WINDOW_BITS = 256
SA_ROWS = 256
GEN_BITS = 2
TOP_BITS = 60

# Reassembly
CONTEXTS = 256
FRAGMENT_ENTRIES = 256
# Entries kept back from fragments for unfragmented packets
FRAGMENT_RESERVE = 32
TAG_BITS = 12
REMAINING_BITS = 17
SIG_BITS = 16
AGE_INTERVAL_RESET = 0x100
AGE_INTERVAL_CASES = 1
AGE_FORCE_ROUNDS = 8

# Queues and credits
INQ_DEPTH = 24
REORDER_ENTRIES = 256

# Release status codes
DECRYPTED = 0
INTEGRITY = 1
REPLAY = 2
REPLAY_LATE = 3
STALE_SA = 4
NO_SA = 5
HOME = 6
TIMEOUT = 7
OVERLAP = 8
FRAG_FULL = 9
CTX_FULL = 10

STATUS_NAMES = [
    "DECRYPTED", "INTEGRITY", "REPLAY", "REPLAY_LATE", "STALE_SA", "NO_SA",
    "HOME", "TIMEOUT", "OVERLAP", "FRAG_FULL", "CTX_FULL",
]

# Unfragmented packet, ingress handshake to dispatch valid, farthest slice
LATENCY_STAGES = [
    ("port register", "west strip", 1),
    ("hash and steer", "west strip", 1),
    ("row bus with one repeater register", "north or south strip", 2),
    ("input register", "slice", 1),
    ("round wait (worst case)", "slice", 2),
    ("test read", "slice", 1),
    ("read data register", "slice", 1),
    ("window test and dispatch build", "slice", 1),
    ("slice output register", "slice", 1),
    ("row merge to the east", "strip", 2),
    ("arbitration and output register", "east strip", 1),
]
LATENCY_LIMIT = 15

# Transaction model timing, cycles (estimates for ordering, not for sign-off)
SLICE_ARRIVAL = 1
ENGINE_LATENCY = 8
UPDATE_DELAY = 6
RUN_TIMEOUT_CYCLES = 40000

# Queue model
QUEUE_DEPTHS = (16, 24, 48)
QUEUE_SEEDS = (1, 2, 3)
QUEUE_WARMUP = 4000
QUEUE_CYCLES = 36000
# Traffic mixes: share of packets that arrive fragmented, and fragments per datagram
QUEUE_MIXES = (
    ("unfragmented", 0.0, (1, 1)),
    ("5% in 2 fragments", 0.05, (2, 2)),
    ("10% in 2 to 4 fragments", 0.10, (2, 4)),
)
SIZING_MIX = "5% in 2 fragments"
CREDIT_RETURN_CYCLES = 3
JOB_QUEUE_DEPTH = 4
DSP_BUFFER_DEPTH = 4
RATE_LIMIT = 1.995
