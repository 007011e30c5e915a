#pragma once

#include <map>
#include <mutex>
#include <string>
#include <unordered_map>
#include <vector>

#include "dome/graph.h"
#include "dome/liberty.h"
#include "dome/problem.h"

namespace dome {

// Liberty data the engine needs, per corner.
struct Models {
    std::vector<std::string> corners;
    std::vector<CornerLibrary> libraries;                      // per corner
    std::vector<std::vector<Insertion>> insertion;             // [corner][sink]
    std::vector<std::vector<double>> sinkCap;                  // [corner][sink]
    std::vector<std::map<std::string, const LibCell*>> cells;  // [corner] buffers and muxes
};

Models loadModels(const Problem& problem);

struct TreeNode {
    int node = -1;    // graph node
    int parent = -1;
    double length = 0;  // wire to the parent
    bool via = false;   // joined to the parent by a via between track layers
    std::vector<int> children;
    std::string buffer;  // cell dropped here, empty for none
    Placement placement;
    int sink = -1;
    int mux = -1;        // mux whose input pin is this load
    std::string pin;     // that input pin
    double pinX = 0, pinY = 0;  // M1 access point of that pin
    bool stage = false;  // the buffer is a delay stage set by the balance, not a repeater
};

// One buffered tree per existing clock net.
struct Tree {
    int net = -1;
    int sourceMux = -1;  // driven by this mux's output, or -1 for a port
    double driverPinX = 0, driverPinY = 0;  // mux output access point
    std::vector<TreeNode> nodes;  // node 0 is the driver
};

// Per-corner timing at one load of a tree, relative to the tree's driver
// input (ports: the port itself).
struct LoadTiming {
    double rise = 0, fall = 0;
    double riseSlew = 0, fallSlew = 0;
};

// A cell pin reached from a vertical track point: stack at (node x, node
// y), then stubs to (x, y) on the pin.
struct PinDrop {
    int node = -1;
    double x = 0, y = 0;
};

struct Trunk {
    std::vector<Tree> trees;                                 // in build order, mux output trees first
    std::map<std::pair<int, std::string>, PinDrop> muxPins;  // (mux, pin)
    std::map<std::string, int> portNodes;
    // An incremental run keeps the base solution's buffer numbers, found by
    // the buffer's lower-left corner (nm), and numbers new buffers from
    // freshName up
    std::map<std::pair<long, long>, int> baseNames;
    int freshName = 0;
};

// Wire of a tree edge as drawn: buffer stacks sit kDropOffset either side of
// their drop point, so an edge ending at a buffer is that much shorter.
double drawnLength(const Tree& tree, int index);

// Electrical evaluation of a tree at one corner.
struct TreeTiming {
    std::vector<double> rise, fall;          // arrival at each tree node (pin side)
    std::vector<double> riseSlew, fallSlew;
    std::vector<double> maxSlew;             // worst slew seen on each tree node's net
    std::vector<double> drivenCap;           // at driver nodes: total load
    double wireCap = 0, pinCap = 0;
    bool slewViolation = false;
    bool capViolation = false;
};

// A cell pin reached from a track: via stack at (x, trackY) from layer
// `top` down to M3, an M3 stub along the track to pinY, an M2 stub across
// to pinX, and a via down to the M1 pin.
struct Access {
    double x = 0, trackY = 0, pinX = 0, pinY = 0;
    int top = 7;
};

// Construction rules of one candidate trunk
struct Rules {
    bool pairByDelay = true;      // pairing cost adds the wire that the difference in needed delay is worth
    bool latencyFirst = false;    // grown from the driver, latest load first, instead of paired bottom-up
    bool lowRatioChains = false;  // low-ratio stage chains where a merge is not met without them
    int spareStages = 4;          // stage sites reserved beyond the estimated need
    int maxStages = 10;           // stage sites one side of a merge may use
    std::string name() const;
};

struct Engine {
    const Problem& problem;
    const Models& models;
    Graph& graph;
    Rules rules;
    double slewTarget = 54;  // design slew, below the limit
    double alongR = 0, alongC = 0;    // M3 stub per um
    double acrossR = 0, acrossC = 0;  // M2 stub per um

    Engine(const Problem& problem, const Models& models, Graph& graph);

    double accessR() const;           // nominal buffer or mux pin access, for estimates
    double accessC() const;
    double accessR(const Access& access) const;
    double accessC(const Access& access) const;
    double sinkAccessR(int sink) const;
    double viaR(int top, int bottom) const;

    // Access of the buffer at tree node `index` (input from the parent's side).
    void bufferAccess(const Tree& tree, int index, Access& input, Access& output) const;
    Access muxAccess(const Tree& tree, int index) const;
    Access driverAccess(const Tree& tree) const;

    // Driver input slew and arrival at the root, `muxInputPin` set when the
    // root is a mux.
    TreeTiming time(const Tree& tree, int corner, double rootArrivalRise, double rootArrivalFall,
                    double rootSlewRise, double rootSlewFall, const std::string& muxInputPin) const;

    // Every corner at once, arrival 0 and the same slew both ways at the
    // root, into `result`, whose storage is reused. Gives exactly what time()
    // gives corner by corner.
    void timeCorners(const Tree& tree, double rootSlew, const std::string& muxInputPin,
                     std::vector<TreeTiming>& result) const;

    // A tree timed at every corner and kept, so that a trial tree that
    // differs from it only in the cells at a few nodes is timed again only
    // below the nearest driver whose load the change reaches.
    struct Trial;
    // Times `tree` as timeCorners() does and keeps it as the base of `trial`.
    const std::vector<TreeTiming>& timeBase(const Tree& tree, double rootSlew, const std::string& muxInputPin,
                                            Trial& trial) const;
    // Times `tree`, the base tree with other cells (or none) at the tree
    // nodes `changed`, exactly as timeCorners() would. The result holds
    // until the next call on the same trial.
    const std::vector<TreeTiming>& timeTrial(const Tree& tree, const std::vector<int>& changed, Trial& trial) const;

private:
    // Lookups that time() repeats for every trial tree
    struct CellArc {
        const LibCell* cell = nullptr;
        const LibPin* input = nullptr;
        const LibPin* output = nullptr;
        const TimingArc* arc = nullptr;
        const BufferCell* buffer = nullptr;
    };
    struct AccessKey {
        int parentNode, node;
        const BufferCell* cell;
        double x, y;
        std::string orientation;
        bool operator==(const AccessKey& other) const;
    };
    struct AccessHash {
        size_t operator()(const AccessKey& key) const;
    };
    struct AccessRC {
        double inR, inC, outR, outC;
    };
    // Wire and pin access of one tree node, the same at every corner
    struct NodeWires {
        int buffer = -1;  // index into bufferArcs_
        double inR = 0, inC = 0, outR = 0, outC = 0;
        double edgeR = 0, edgeC = 0;  // wire above the node
    };
    struct Layout {
        std::vector<NodeWires> nodes;
        std::vector<int> order;     // driver first, every parent before its children
        std::vector<int> position;  // of each node in that order
        std::vector<int> childStart, children;  // children of node n at childStart[n] up to childStart[n + 1]
    };
    // One corner's sums at one tree node
    struct NodePass {
        double loadRise = 0, loadFall = 0;      // seen from above
        double drivenRise = 0, drivenFall = 0;  // at a driver, the load it drives
        double arrivalRise = 0, arrivalFall = 0, slewRise = 0, slewFall = 0;  // driver output
        double elmRise = 0, elmFall = 0;
        double worst = 0;  // at a driver, the worst slew on its net
        double pinTerm = 0;  // pin capacitance the node adds to the trunk's
        int driverOf = 0;
        bool capOver = false;
    };
    using Pass = std::vector<NodePass>;

    std::vector<double> trackR_, trackC_;
    double crossingR_ = 0;
    std::vector<double> sinkR_;
    std::unordered_map<std::string, int> bufferIndex_;  // problem buffer by name
    std::vector<std::vector<CellArc>> bufferArcs_;      // [corner][buffer]
    mutable std::unordered_map<AccessKey, AccessRC, AccessHash> accessCache_;
    mutable std::mutex accessMutex_;  // trials of one balance may be timed side by side

    AccessRC bufferAccessRC(const Tree& tree, int index, const BufferCell* cell) const;
    void wireNode(const Tree& tree, int index, NodeWires& wires) const;
    void layout(const Tree& tree, Layout& wires) const;
    double loadPinCap(const Tree& tree, const Layout& wires, int corner, int index, bool rising) const;
    void loadNode(const Tree& tree, const Layout& wires, int corner, int index, Pass& pass, TreeTiming& result) const;
    void driveNode(int index, double inRise, double inFall, double slewRise, double slewFall, const LibCell* cell,
                   const TimingArc* arc, const LibPin* out, const Layout& wires, Pass& pass) const;
    void driveRoot(const Tree& tree, const Layout& wires, int corner, double rootArrivalRise, double rootArrivalFall,
                   double rootSlewRise, double rootSlewFall, const std::string& muxInputPin, Pass& pass,
                   TreeTiming& result) const;
    void arriveNode(const Tree& tree, const Layout& wires, int corner, int index, Pass& pass, TreeTiming& result) const;
    void addCaps(const Layout& wires, const Pass& pass, size_t first, TreeTiming& result,
                 std::vector<std::pair<double, double>>* before) const;
    void timeCorner(const Tree& tree, const Layout& wires, int corner, double rootArrivalRise, double rootArrivalFall,
                    double rootSlewRise, double rootSlewFall, const std::string& muxInputPin, Pass& pass,
                    TreeTiming& result) const;
};

struct Engine::Trial {
    Layout baseWires, wires;
    std::vector<Pass> basePasses, passes;        // per corner
    std::vector<TreeTiming> baseTiming, timing;  // per corner
    std::vector<std::vector<std::pair<double, double>>> capsBefore;  // [corner][node from the end]
    std::vector<int> capOver, slewOver;  // per corner, the base's drivers over the limits
    double rootSlew = 0;
    std::string muxInputPin;
    std::vector<int> rewired, touched;  // nodes whose wire and whose timing the last trial changed
    std::vector<char> mark;             // per node, cleared after every trial
};

}  // namespace dome
