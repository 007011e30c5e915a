#pragma once

#include <functional>
#include <map>
#include <ostream>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "dome/build.h"
#include "dome/merge.h"
#include "dome/solution.h"

namespace dome {

// What the timer saw in the previous round for one sink, mode and corner.
// The engine then predicts measured + gain * (model - model at that round).
// The timer's slew over the model's at the pin is kept as well, because the
// model's slew at a few pins is several ps low.
struct Anchor {
    double model = 0, measured = 0, gain = 1;
    double slewExcess = 0;
};
using Anchors = std::map<std::tuple<int, std::string, int>, Anchor>;  // sink, mode, corner

double corrected(const Anchors& anchors, int sink, const std::string& mode, int corner, double model);

// Cores the engine keeps busy at once: four, or fewer on a smaller machine.
// The thread that starts a run holds one, every candidate thread holds one
// while it builds, and a balance lends the idle ones to the routes of a
// merge.
void takeCore();             // one, even where none is idle
int takeCores(int wanted);   // up to `wanted` idle ones
void giveCores(int count);

// Outcome of the balance at one merge point
struct MergeRecord {
    int tree = -1;
    int node = -1;                       // graph node of the merge point
    std::vector<std::string> sides;      // loads below each side, joined by spaces
    std::vector<std::vector<int>> sinks;  // sinks below each side, mux trees included
    MergeChoice choice;
};

// Two-corner balance of the shared trees: at every merge point, stages and
// detours on either side's root, lowest merges first.
class Balancer {
public:
    Balancer(Engine& engine, Builder& builder, Trunk& trunk, const Anchors& anchors);

    // Balances tree `t`, whose mux trees must be balanced already. With
    // `settled`, merges within the tolerance are left as they are from the
    // first pass on.
    void balanceTree(int t, std::ostream& log, bool settled = false);

    // Records every merge of tree `t` as it stands, with its residual under
    // this balancer's anchors, and changes nothing. A mux tree's latency
    // table for the trees above is built again.
    void survey(int t);

    // Balances again only the merges of tree `t` that miss their tolerance
    // and either met it in `before` or moved since. Returns the number of
    // merges whose new settings were kept.
    int retuneTree(int t, const std::map<std::pair<int, int>, MergeRecord>& before, std::ostream& log);

    // Trunk capacitance at the first corner: wire plus buffer and mux input pins
    double trunkCap() const;

    std::map<std::pair<int, int>, MergeRecord> records;  // (tree, merge node)

    // Sinks whose branches are to stay as they are. At a merge of two sides
    // where only one side holds nothing else, that side keeps its present
    // setting whenever the other side alone can meet it.
    std::set<int> keptSinks;
    // Graph nodes of the cells that an incremental trunk kept from its base
    std::set<int> baseCells;

private:
    struct Setting;
    struct Side;
    enum class Visit { balance, settled, retune, survey };

    // Mean latency of a mux tree's sinks against the slew at one of the mux
    // inputs, per corner, with that mode's correction
    struct Virtual {
        std::vector<double> slews;
        std::vector<std::vector<double>> latency;  // [corner][slew]
        std::vector<double> offset, gain;          // [corner]
    };

    Engine& engine_;
    Builder& builder_;
    Trunk& trunk_;
    const Problem& problem_;
    const Anchors& anchors_;
    std::map<std::pair<int, std::string>, Virtual> virtuals_;  // (mux, input pin)
    // Latency ahead of a mux tree's own timing at each of its sinks, per
    // corner, by (tree, sink)
    std::map<std::pair<int, int>, std::vector<double>> ahead_;
    std::vector<double> ceiling_;  // slew ceiling per graph node, 0 where none
    const std::map<std::pair<int, int>, MergeRecord>* before_ = nullptr;
    std::set<std::pair<int, int>> searched_;  // merges searched in the present retune pass
    Engine::Trial treeTrial_, routeTrial_;    // the tree at a merge and the tree on one route
    std::vector<Engine::Trial> helperTrials_;  // the route trees of the threads that help

    std::string timingMode(int t) const;
    std::string sinkMode(int t, int sink) const;
    bool relevant(int t, const TreeNode& node) const;
    void rootDrive(int t, const Tree& tree, double& slew, std::string& pin) const;
    void timeTree(int t, const Tree& tree, std::vector<TreeTiming>& timing) const;
    double loadLatency(int t, const TreeNode& node, int corner, double arrival, double slew) const;
    double treeSpread(int t) const;
    bool sideDelay(int t, const Tree& tree, const std::vector<TreeTiming>& timing, int merge, int child,
                   std::vector<double>& delay) const;
    std::vector<std::vector<int>> routeOptions(int upper, int lower, const std::vector<int>& current, bool upperStraight,
                                               bool lowerStraight);
    bool balanceMergeAt(int t, int mergeNode, Visit visit, std::ostream& log);
    bool placeOn(const SiteMap& sites, int node, const std::string& cell, Placement& placement) const;
    void shareRoutes(size_t count, const std::function<void(size_t, SiteMap&, Engine::Trial&)>& work);
    std::vector<int> mergesBottomUp(int t) const;
    int passes(int t, Visit first, const std::string& label, std::ostream& log);
    MergeRecord sideRecord(int t, int mergeNode, const std::vector<Side>& sides) const;
    void buildVirtual(int t);
    void measureAhead(int t);
};

}  // namespace dome
