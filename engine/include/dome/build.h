#pragma once

#include <map>
#include <ostream>
#include <string>
#include <vector>

#include "dome/trunk.h"

namespace dome {

// Loads of one net rebuilt below a node of its kept tree: the node, the
// loads and the delay the kept loads below that node have at the first
// corner (ps), which the new branch should make up. Each load is first led
// to a buffer drop towards the middle of the branch's loads, of all the
// net's loads, or towards the node, by `lead`. Under `baseLayout` the base's
// own branches are laid again first where they still fit, and the loads left
// over are led as the branch's own.
struct Branch {
    enum Lead { ownLoads, netLoads, branchPoint, baseLayout };
    int node = -1;
    double need = 0;
    std::vector<std::string> loads;
    Lead lead = ownLoads;
    // Other graph nodes of the kept net under the same driver, where the
    // branch may hang instead when they are nearer
    std::vector<int> joins;
};

class Builder {
public:
    explicit Builder(Engine& engine);

    // Clock ports and mux pins on the graph
    Trunk start();
    // Nets in build order, mux output nets first
    std::vector<int> order() const;
    // One shared tree over every load of a net, buffered for slew, with
    // delay stages left to the balance. Returns its index in trunk.trees.
    int addTree(Trunk& trunk, int net, std::ostream& log);
    // A tree over the branch's loads, led to the tree node `at` of tree `t`
    // and hung there. Returns the number of tree nodes added.
    int addBranch(Trunk& trunk, int t, int at, const Branch& branch, std::ostream& log);
    // Repeaters for the nodes of tree `t` that `fixed` leaves open; the
    // others keep their cells and sites.
    void bufferAround(Trunk& trunk, int t, const std::vector<char>& fixed);

    // Shortest free path between node sets; empty when none.
    std::vector<int> route(const std::vector<int>& from, const std::vector<int>& to, int net) const;

    bool passable(int node) const;
    // Above free sites, where the route of a tree is cheaper
    bool inChannel(int node) const { return inChannel_[node]; }
    // A drop where a repeater or stage may go; the repeater of a mux output
    // may sit next to its own pin.
    bool bufferSite(int node, bool nearOutputs = false) const;
    bool placeAt(int node, const std::string& cell, Placement& placement) const;
    const BufferCell& stageCell() const;
    const BufferCell& lowRatioCell() const;
    // Delay of one stage cell driving the next at each corner (ps)
    double stageDelay(int corner) const;

    std::vector<int> owner;   // net that uses each graph node, -1 free
    SiteMap sites;

private:
    Engine& engine_;
    const Problem& problem_;
    Graph& graph_;
    double delayPerUm_ = 0.5;
    std::vector<char> inChannel_;
    int forcedBuffer_ = -1;          // graph node of the repeater at a mux output or port
    std::vector<double> stageDelay_;  // per corner
    struct PinPoint {
        double x = 0, y = 0;
        bool output = false;
    };
    std::vector<PinPoint> pinPoints_;  // mux pin access points

    // A load of a net and the track points that reach it
    struct NetLoad {
        std::vector<int> candidates;
        int sink = -1, mux = -1;
        std::string pin;
        double delay = 0;
    };
    // A load led to its buffer drop, as the latency-first tree joins it
    struct Lead {
        int root = -1;       // upper end of the lead, where the tree joins it
        double length = 0;   // track from the root down to the pin
        double delay = 0;    // estimated latency behind the pin
        bool balanced = true;
        std::string name;
        int farthest = -1;   // for loads grown as one, the root of the latest
    };

    void attachPins(Trunk& trunk);
    std::vector<int> searchFrom(int from, const std::vector<char>& root, const std::vector<char>& target) const;
    Tree topology(Trunk& trunk, int net, std::ostream& log, const Branch* branch = nullptr);
    void growFromDriver(int net, int driverNode, const std::vector<int>& repeaterChain, std::vector<Lead>& leads,
                        std::vector<int>& parent, std::vector<int>& subtreeOf, std::ostream& log);
    void growTree(int net, int driverNode, const std::vector<int>& repeaterChain, std::vector<Lead>& leads,
                  std::vector<int>& parent, std::vector<int>& subtreeOf, std::ostream& log, bool grouped);
    Tree assemble(Trunk& trunk, Tree tree, int driverNode, const std::vector<NetLoad>& loads,
                  const std::vector<int>& parent, const std::vector<int>& subtreeOf);
    double cheapLineDelay() const;
    double lineDelay_ = 0;   // ps per um of the drawn trunk, measured on a first draft of a latency-first tree
    int latestLoad_ = -1;    // graph node where that tree's latest load joins
    void buffer(Tree& tree, int net, const std::vector<char>* fixed = nullptr);
    void splitPortRun(Trunk& trunk, int tree);
    void markChannels();
    bool dropRun(const std::vector<int>& starts, int wanted, double slack, double towardsX, double towardsY,
                 std::vector<int>& chain, std::vector<int>& drops, std::vector<int>& route) const;
    bool fitsEveryBuffer(int node) const;
    int straightDrop(const std::vector<int>& path) const;
    double estimateLoadDelay(const Trunk& trunk, const std::string& load) const;
};

// Least distance from a buffer drop to a mux pin (um)
constexpr double kPinClearance = 3.0;

// Wire away from free sites costs more, so that trees branch in the
// channels where they can be buffered.
constexpr double kOverMacroWeight = 1.6;

int findLoadSink(const Problem& problem, const std::string& load);

// A mux input is balanced with its net's other loads where the mode that
// selects it also has the same clock reach sinks on that net directly.
bool balancedMuxInput(const Problem& problem, int net, const std::string& load);

// Some mode selects this input of the mux
bool passedMuxInput(const Problem& problem, int mux, const std::string& pin);

// Tree with the path between tree nodes `upper` and `lower` (graph nodes,
// both ends included) put in place of the one it has now. Node attributes
// follow their graph nodes; nodes left off the tree lose theirs.
Tree replacePath(const Tree& tree, const Graph& graph, int upper, int lower, const std::vector<int>& path);

// One side of a merge to be laid on a new path: tree indices of its upper
// and lower end, and the graph nodes from the upper end down
struct PathChange {
    int upper = -1, lower = -1;
    std::vector<int> path;
};
Tree replacePaths(const Tree& tree, const Graph& graph, const std::vector<PathChange>& changes);

}  // namespace dome
